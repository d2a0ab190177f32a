name,figure,value
cuesta_jta,hold_slack_ns,0.014521
cuesta_jta,period_ns,7.5294
cuesta_jta,power_mw,80.0939
cuesta_jta,setup_slack_ns,-3.27869
cuesta_jta,synth_cells,38611
