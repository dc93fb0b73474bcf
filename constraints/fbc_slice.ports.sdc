# PORT ENVIRONMENT
set_load 5 [all_outputs]

# SCAN CHAINS
# Chains 0 to 33 are on clk_core and 34 to 47 on clk_noc.
set core_scan_in {}
set core_scan_out {}
set noc_scan_in {}
set noc_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
    if {$chain < 34} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    } else {
        lappend noc_scan_in "scan_in\[$chain\]"
        lappend noc_scan_out "scan_out\[$chain\]"
    }
}

# CLK_CORE PORTS
set core_inputs [get_ports [list \
    px_in_valid px_in_data* px_in_slot* \
    px_out_credit \
    bist_start \
    rst_core_n \
    {*}$core_scan_in]]
set core_outputs [get_ports [list \
    px_in_credit \
    px_out_avail px_out_valid px_out_data* \
    cfg_enc_idle cfg_dec_idle cfg_hdr_error \
    bist_busy bist_done bist_fail \
    {*}$core_scan_out]]

# CLK_NOC PORTS
set noc_inputs [get_ports [list \
    rd_req_credit \
    rd_beat_valid rd_beat_data* \
    wr_req_credit \
    hdr_in_valid hdr_in_data* hdr_in_mark hdr_in_line_last \
    hdr_out_credit \
    rst_noc_n \
    {*}$noc_scan_in]]
set noc_outputs [get_ports [list \
    rd_req_avail rd_req_valid rd_req_addr* rd_req_len \
    rd_beat_credit \
    wr_req_avail wr_req_valid wr_req_addr* wr_beat_data* \
    hdr_in_credit \
    hdr_out_avail hdr_out_valid hdr_out_data* \
    {*}$noc_scan_out]]

# PORT BUDGETS
# Every slice port is a flop next to its pin, so the top gets 60% of each period on both sides.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set core_budget [expr {0.6 * $core_period}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set noc_outside [at_mean_arrival clk_noc]
set noc_budget [expr {0.6 * $noc_period}]
set_input_delay {*}$noc_outside -max $noc_budget $noc_inputs
set_input_delay {*}$noc_outside -min 0 $noc_inputs
set_output_delay {*}$noc_outside -max $noc_budget $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs
