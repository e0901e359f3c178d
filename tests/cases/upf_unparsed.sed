# the top's power intent with a state list that is never closed
s/^\(add_pst_state TILES_OFF -pst TSE_PST -state {ON OFF GND\)}$/\1/
