# ----------------------------------------------------------------------------
# kyoga_dbf.scan.sdc
# Scan shift constraints, in ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Every register shifts on clk_core at 100 MHz through the bypass muxes
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300.0 [get_clocks clk_core]
set_clock_uncertainty -hold  8.0   [get_clocks clk_core]

# The register port clock stays defined at its port, and reaches no register
# while the bypass mux selects clk_core.
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300.0 [get_clocks clk_reg]
set_clock_uncertainty -hold  8.0   [get_clocks clk_reg]

# ============================================================================
# Mode
# ============================================================================

# Scan mode: the bypass muxes pass clk_core and the reset synchronizers are
# bypassed. scan_en is left free, so shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# The timer does not derive from the mux function that a high select blocks
# the divider and clk_reg legs of the bypass muxes, so they are disabled as
# the case analysis above implies.
set_disable_timing -from A1 -to Y [get_cells u_clocks.u_div2_mux.u_cell]
set_disable_timing -from A1 -to Y [get_cells u_clocks.u_div4_mux.u_cell]
set_disable_timing -from A1 -to Y [get_cells u_clocks.u_reg_mux.u_cell]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have only a typical view, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Ports, clk_core
# ============================================================================

# Every port is timed against clk_core at 30% of the shift period. rst_n
# reaches the registers directly through the synchronizer bypass.
set scan_inputs [get_ports {
    rst_n div_sync smp_data[*] smp_ant[*] smp_frame
    reg_req reg_we reg_addr[*] reg_wdata[*]
    scan_en scan_mode scan_in[*]
}]
set scan_outputs [get_ports {
    smp_phase cmb_i[*] cmb_q[*] cmb_tag[*] cmb_valid cmb_phase
    reg_ack reg_rdata[*] scan_out[*]
}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 3000.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0    $scan_inputs
set_output_delay {*}$outside -max 3000.0 $scan_outputs
set_output_delay {*}$outside -min 0.0    $scan_outputs
