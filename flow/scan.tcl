# ============================================================
# scan.tcl  Scan flop replacement after the floorplan
# ============================================================

# Every flop becomes its scan twin now, so that placement and
# repair see the scan flops' timing. Chains are stitched by
# location after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

set flops      0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
    incr flops
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
      incr scan_flops
    }
  }
}
puts "scan: $scan_flops of $flops flops are scan flops"
if {$scan_flops != $flops} {
  error "scan: [expr {$flops - $scan_flops}] flops have no scan twin"
}
