# =============================================================================
# kgrid.sdc
# Flow constraints of kgrid, both clocks at speed
# =============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period 943
set cfg_period  [expr {2 * $core_period}]

# cfg_clk is core_clk divided by two outside the block with rising edges
# aligned, so both clocks start at 0 and are timed as one synchronous system.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# -----------------------------------------------------------------------------
# Ports by interface
# -----------------------------------------------------------------------------

set clock_ports   [get_ports {core_clk cfg_clk}]

set sample_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast}]
set sample_outputs [get_ports {s_axis_tready}]

set grid_inputs    [get_ports {m_axis_tready}]
set grid_outputs   [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

set axil_inputs    [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                               s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                               s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

set core_reset     [get_ports core_rst_n]
set cfg_reset      [get_ports cfg_rst_n]
set scan_inputs    [get_ports {scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [concat $sample_inputs $grid_inputs $axil_inputs $core_reset $cfg_reset $scan_inputs]

set_load 4 [concat $sample_outputs $grid_outputs $scan_outputs]
set_load 8 $axil_outputs

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock edge before that.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Samples in, neighbour adjacent
set_input_delay  {*}$core_outside -max 380 $sample_inputs
set_input_delay  {*}$core_outside -min 0   $sample_inputs
set_output_delay {*}$core_outside -max 380 $sample_outputs
set_output_delay {*}$core_outside -min 0   $sample_outputs

# Grid out
set_input_delay  {*}$core_outside -max 470 $grid_inputs
set_input_delay  {*}$core_outside -min 0   $grid_inputs
set_output_delay {*}$core_outside -max 470 $grid_outputs
set_output_delay {*}$core_outside -min 0   $grid_outputs

# AXI4-Lite, fabric far
set_input_delay  {*}$cfg_outside -max 1040 $axil_inputs
set_input_delay  {*}$cfg_outside -min 0    $axil_inputs
set_output_delay {*}$cfg_outside -max 1040 $axil_outputs
set_output_delay {*}$cfg_outside -min 0    $axil_outputs

# Resets at 40% of their own clock
set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $core_reset
set_input_delay  {*}$core_outside -min 0 $core_reset
set_input_delay  {*}$cfg_outside  -max [expr {0.4 * $cfg_period}]  $cfg_reset
set_input_delay  {*}$cfg_outside  -min 0 $cfg_reset

# Scan ports at 40% of core_clk. scan_en has no case analysis here, so the
# gated flops keep a clock edge and get hold repair in shift as well.
set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay  {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
