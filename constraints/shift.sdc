# =============================================================================
# shift.sdc
# Sign-off scan shift mode of kgrid
# =============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk  -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# scan_en is 1 through the whole shift, which selects the scan input of every
# scan flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# -----------------------------------------------------------------------------
# Ports by clock
# -----------------------------------------------------------------------------

set clock_ports [get_ports {core_clk cfg_clk}]

set core_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast m_axis_tready
                             core_rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast scan_out[*]}]

set cfg_inputs   [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready cfg_rst_n}]
set cfg_outputs  [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $core_inputs $cfg_inputs]

set_load 4 [concat $core_outputs $cfg_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

set port_budget [expr {0.4 * $shift_period}]

set_input_delay  {*}$core_outside -max $port_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

set_input_delay  {*}$cfg_outside  -max $port_budget $cfg_inputs
set_input_delay  {*}$cfg_outside  -min 0            $cfg_inputs
set_output_delay {*}$cfg_outside  -max $port_budget $cfg_outputs
set_output_delay {*}$cfg_outside  -min 0            $cfg_outputs
