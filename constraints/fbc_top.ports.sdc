# PORT ENVIRONMENT
set_load 5 [all_outputs]

# SCAN CHAINS
# Chains 48s to 48s+47 belong to slice s, the first 34 of them on clk_core and the rest on clk_noc.
# The top's own chains share out in proportion to its flops, at most 400 a chain: 384 to 400 on clk_core,
# 401 to 428 on clk_noc, 429 and 430 on clk_cfg, and 431 to 437 on clk_vdec.
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 438} {incr chain} {
    if {$chain < 384} {
        set clock [expr {$chain % 48 < 34 ? "clk_core" : "clk_noc"}]
    } elseif {$chain < 401} {
        set clock clk_core
    } elseif {$chain < 429} {
        set clock clk_noc
    } elseif {$chain < 431} {
        set clock clk_cfg
    } else {
        set clock clk_vdec
    }
    dict lappend scan_in $clock "scan_in\[$chain\]"
    dict lappend scan_out $clock "scan_out\[$chain\]"
}

# PORT BUDGETS
# Budgets are the specification's at speed, and 40% of the period where that is more, as in scan shift.
source /opt/signoff/sdc.tcl

# CLK_CORE: WRITEBACK AND SCANOUT STREAMS
set core_inputs [get_ports [list \
    wb_tdata* wb_tvalid wb_tlast wb_tuser \
    so_tready \
    {*}[dict get $scan_in clk_core]]]
set core_outputs [get_ports [list \
    wb_tready \
    so_tdata* so_tvalid so_tlast so_tuser \
    {*}[dict get $scan_out clk_core]]]
set core_outside [at_mean_arrival clk_core]
set core_budget [expr {max(470.0, 0.4 * $core_period)}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CLK_CFG: REGISTER SLAVE
set cfg_inputs [get_ports [list \
    s_axil_awaddr* s_axil_awprot* s_axil_awvalid \
    s_axil_wdata* s_axil_wstrb* s_axil_wvalid \
    s_axil_bready \
    s_axil_araddr* s_axil_arprot* s_axil_arvalid \
    s_axil_rready \
    {*}[dict get $scan_in clk_cfg]]]
set cfg_outputs [get_ports [list \
    s_axil_awready \
    s_axil_wready \
    s_axil_bresp* s_axil_bvalid \
    s_axil_arready \
    s_axil_rdata* s_axil_rresp* s_axil_rvalid \
    irq \
    {*}[dict get $scan_out clk_cfg]]]
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_budget [expr {max(1100.0, 0.4 * $core_period * $cfg_divide)}]
set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# CLK_NOC: AXI4 MASTER
set noc_inputs [get_ports [list \
    m_axi_awready \
    m_axi_wready \
    m_axi_bid* m_axi_bresp* m_axi_bvalid \
    m_axi_arready \
    m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid \
    {*}[dict get $scan_in clk_noc]]]
set noc_outputs [get_ports [list \
    m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awlock \
    m_axi_awcache* m_axi_awprot* m_axi_awqos* m_axi_awvalid \
    m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid \
    m_axi_bready \
    m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arlock \
    m_axi_arcache* m_axi_arprot* m_axi_arqos* m_axi_arvalid \
    m_axi_rready \
    {*}[dict get $scan_out clk_noc]]]
set noc_outside [at_mean_arrival clk_noc]
set noc_budget [expr {max(500.0, 0.4 * $noc_period)}]
set_input_delay {*}$noc_outside -max $noc_budget $noc_inputs
set_input_delay {*}$noc_outside -min 0 $noc_inputs
set_output_delay {*}$noc_outside -max $noc_budget $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs

# CLK_VDEC: THROUGH BUS
set vdec_inputs [get_ports [list \
    vdec_in_wdata* vdec_in_wstrb* vdec_in_wlast vdec_in_wvalid \
    vdec_out_wready \
    {*}[dict get $scan_in clk_vdec]]]
set vdec_outputs [get_ports [list \
    vdec_in_wready \
    vdec_out_wdata* vdec_out_wstrb* vdec_out_wlast vdec_out_wvalid \
    {*}[dict get $scan_out clk_vdec]]]
set vdec_outside [at_mean_arrival clk_vdec]
set vdec_input_budget [expr {max(500.0, 0.4 * $vdec_period)}]
set vdec_output_budget [expr {max(450.0, 0.4 * $vdec_period)}]
set_input_delay {*}$vdec_outside -max $vdec_input_budget $vdec_inputs
set_input_delay {*}$vdec_outside -min 0 $vdec_inputs
set_output_delay {*}$vdec_outside -max $vdec_output_budget $vdec_outputs
set_output_delay {*}$vdec_outside -min 0 $vdec_outputs

# RESETS
# Each reset is asserted asynchronously and released through a two-stage synchronizer. The input delays only give
# the timer an arrival, and the bound below replaces their setup checks.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_input_delay -clock clk_noc 0 [get_ports rst_noc_n]
set_input_delay -clock clk_vdec 0 [get_ports rst_vdec_n]
set resets [get_ports {rst_core_n rst_cfg_n rst_noc_n rst_vdec_n}]
# Only the delay of a reset is bounded, because its synchronizer takes the release at any phase.
set_max_delay 1000 -ignore_clock_latency -from $resets
# The synchronizer's first stage samples the release at any phase, so there is no hold requirement.
set_false_path -hold -from $resets
