source [file join [file dirname [info script]] settings.tcl]
set views $::env(FLOW_VIEW_FOLDER)
file mkdir $views

foreach lef $lefs { read_lef $lef }
read_def $::env(FLOW_VIEW_DEF)

dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/${design}_typical.spef

# corner scaling
# Sign-off's slow and fast SPEFs of the layout of commit 2385b53 hold its nominal values
# under a capacitance unit of 1.12 pF and 0.88 pF, with resistance unscaled. The ground and
# coupling capacitance are scaled here by the same factors, and the resistance is kept.
# Each adjust_rc scales the extracted values, not those of the one before.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/${design}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/${design}_fast.spef
