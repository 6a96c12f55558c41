# registers that load only constants are mapped to library flops here, because
# yosys would replace them by their constants and leave the rtl check without a
# partner for them
set flop_map [file join [file dirname [info script]] constant_flops_map.v]

foreach {module registers} {
  gsic_recip$gsic.u_solver.u_recip {seed1 seed_neg1 k1}
  gsic_solver_mac$gsic.u_solver.u_factor_mac {stage_shift}
} {
  foreach register $registers {
    select -assert-count 1 "$module/c:\$driver\$$register"
    simplemap "$module/c:\$driver\$$register"
  }
  techmap -map $flop_map "$module/t:\$_DFF_P_"
}
