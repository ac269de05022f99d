# Parasitics of the final layout at the slow, typical and fast corners

read_db $::env(VIEWS_ODB)

# The kit's extraction rules are nominal. Sign-off takes 1.12 and 0.88 times
# their capacitance at the slow and fast corners, so the views do the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_OUT)/fringe_engine_typ_1p20V_25C.spef

adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(VIEWS_OUT)/fringe_engine_slow_1p08V_125C.spef

# adjust_rc scales the extracted values, not the last adjusted ones
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(VIEWS_OUT)/fringe_engine_fast_1p32V_m40C.spef
