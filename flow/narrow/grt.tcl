# Global route of the narrowed revision: the base's stage without the channel's region adjustment.
# The narrowed channel is 84 um shorter and 55% full, and there the region pushed long nets out
# through the gaps and along the top strip. On run 16n's repaired database the global route read
# -7.57 ns (TNS -367 ns) before repair with the region, and -3.85 ns (TNS -142 ns) without it,
# with no overflow in either.
set ::channel_adjustment {0.0 0.0}
source $::env(PROJECT_ROOT)/flow/grt.tcl
