# PERIODS (ps)
set core_period 1176
set cfg_divide 2
set noc_period 1000
set vdec_period 1000

# TEST CONTROL BOUND (ps)
set control_bound 1000

source constraints/fbc_top.clocks.sdc

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source constraints/fbc_top.ports.sdc
source constraints/test_controls.sdc

# FLAT MARGINS ON THE PORTS (ps)
# Sign-off times the top on the slices' views, so the port budgets count
# from the mean clock arrival over the top's own registers. Flat timing and
# the SoC count them from the mean over every register, the slices' too. The
# slices' clock pins are balanced so that the two means meet at SS. The
# top's mean less that of all registers, in flat timing of runs 22b and 22c:
#   clk_core  +6.2 and -6.7 at SS, -22.0 and -28.1 at FF
#   clk_noc   -5.0 and -2.8 at SS, -13.9 and -16.7 at FF
# (clk_cfg and clk_vdec clock no slice). Where the top's mean is the earlier
# one, flat timing's reference comes later, and output hold and input setup
# are harder there; where it is the later one, output setup and input hold
# are. At SS the gap changed sign between the two runs, so both directions
# get 10 ps; at FF the top's mean is the earlier in both, and output hold
# gets the larger gap rounded up to the next 5 ps, and 5 ps more for the
# change between runs.
# The top's own reference register also shares the top's tree with the port
# registers, so the top alone gets credit for that common path, where flat
# timing, whose reference is a slice's register, gets none: run 22e's
# clk_noc output m_axi_awaddr[33] met by 39.7 ps alone (55.4 ps of credit)
# and missed by 21.6 ps flat. Outputs therefore keep 65 ps for setup: the
# credit, and 10 ps of gap. The same credit counts for the paths from an
# input to the top's registers, so inputs keep 65 ps too: flat timing of
# run 35c missed scan_in[428] in func mode by 9.3 ps with 10 ps kept. The
# slices' scan ports (chains 0 to 383), which the slices' flops serve and
# which flat timing met in run 22d with 10 ps, keep 10 ps: a slice's
# register gets no credit alone either. The top's own chains (384 to 437)
# start and end on the top's registers and get the credit as the other
# ports do: flat timing of run 35b missed scan_out[428] in func mode by
# 16.3 ps with 10 ps kept. The specification's budgets and zero minimum
# delays stand in the sign-off constraints.
proc ports_but_slice_scan {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind chain] || $chain >= 384} {
      lappend kept $port
    }
  }
  return $kept
}
set_output_delay {*}$core_outside -max [expr {$core_budget + 10.0}] $core_outputs
set_output_delay {*}$core_outside -max [expr {$core_budget + 65.0}] [ports_but_slice_scan $core_outputs]
set_output_delay {*}$core_outside -min -35.0 $core_outputs
set_input_delay {*}$core_outside -max [expr {$core_budget + 10.0}] $core_inputs
set_input_delay {*}$core_outside -max [expr {$core_budget + 65.0}] [ports_but_slice_scan $core_inputs]
set_input_delay {*}$core_outside -min -10.0 $core_inputs
set_output_delay {*}$noc_outside -max [expr {$noc_budget + 10.0}] $noc_outputs
set_output_delay {*}$noc_outside -max [expr {$noc_budget + 65.0}] [ports_but_slice_scan $noc_outputs]
set_output_delay {*}$noc_outside -min -25.0 $noc_outputs
set_input_delay {*}$noc_outside -max [expr {$noc_budget + 10.0}] $noc_inputs
set_input_delay {*}$noc_outside -max [expr {$noc_budget + 65.0}] [ports_but_slice_scan $noc_inputs]
set_input_delay {*}$noc_outside -min -10.0 $noc_inputs
