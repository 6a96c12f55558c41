# Parasitics at sign-off's RC: the kit's calibre rules, maximum at the slow corner, nominal at the
# typical one and minimum at the fast one, with the kit's resistance per via cut. The platform's
# setRC.tcl, which read_stage sources, sets its own via resistances, so they are set again here.
proc extract_corners {stage} {
  set rules {slow max typical nom fast min}
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  foreach corner $::corners {
    extract_parasitics -ext_model_file \
      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef $::build/${stage}_$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $::build/${stage}_$corner.spef
  }
}
