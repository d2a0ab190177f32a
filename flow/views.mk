# CUESTA-JTA hand-off views
