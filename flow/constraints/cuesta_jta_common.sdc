# CUESTA-JTA ports and variation

# Drive and load at the pins
# The load is 10 fF, written in the library's unit of picofarads.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
