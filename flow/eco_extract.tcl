# Extraction of the routed database for the timing ECO (eco.tcl), run as a
# session of its own because extract_parasitics drops the router's patches
# from the database it works on. It uses the kit's OpenRCX rules, with the cut
# resistances of the kit's via rules, and writes one SPEF at nominal RC;
# eco.tcl scales its capacitance for the slow and fast corners.
read_db $::env(ECO_INPUT_ODB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
