# ============================================================================
# func.sdc -- functional mode constraints, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name cclk -period 888  [get_ports cclk]
create_clock -name lclk -period 1000 [get_ports lclk]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 27  [get_clocks cclk]
set_clock_uncertainty -setup 30  [get_clocks lclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set west_inputs   [get_ports {rp_tlp_valid rp_tlp_sop rp_tlp_eop rp_tlp_data[*]}]
set west_outputs  [get_ports {rp_tlp_ready rp_done_valid rp_done_commit}]
set east_inputs   [get_ports {mesh_credit_return}]
set east_outputs  [get_ports {mesh_req_valid mesh_req_last mesh_req_addr[*] mesh_req_data[*] mesh_req_parity[*] mesh_active}]
set north_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set north_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set reset_inputs  [get_ports {cclk_rst_n lclk_rst_n hclk_rst_n}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]
set_load 8 $east_outputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so their delays carry 10%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# West: root port on lclk
# ----------------------------------------------------------------------------

set lclk_outside [at_mean_arrival lclk]

set_input_delay  {*}$lclk_outside -max 450 $west_inputs
set_input_delay  {*}$lclk_outside -min 0   $west_inputs
set_output_delay {*}$lclk_outside -max 450 $west_outputs
set_output_delay {*}$lclk_outside -min 0   $west_outputs

# ----------------------------------------------------------------------------
# East: mesh stop on cclk
# ----------------------------------------------------------------------------

set cclk_outside [at_mean_arrival cclk]

set_input_delay  {*}$cclk_outside -max 578 $east_inputs
set_input_delay  {*}$cclk_outside -min 0   $east_inputs
set_output_delay {*}$cclk_outside -max 578 $east_outputs
set_output_delay {*}$cclk_outside -min 0   $east_outputs

# ----------------------------------------------------------------------------
# North: AHB-Lite on hclk
# ----------------------------------------------------------------------------

set hclk_outside [at_mean_arrival hclk]

set_input_delay  {*}$hclk_outside -max 1800 $north_inputs
set_input_delay  {*}$hclk_outside -min 0    $north_inputs
set_output_delay {*}$hclk_outside -max 1800 $north_outputs
set_output_delay {*}$hclk_outside -min 0    $north_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins are asynchronous; each input delay only anchors the path.
set_input_delay 0 -clock cclk [get_ports cclk_rst_n]
set_input_delay 0 -clock lclk [get_ports lclk_rst_n]
set_input_delay 0 -clock hclk [get_ports hclk_rst_n]

# Each reset pin feeds only the first stage of its own reset synchronizer,
# so it is bounded to one cclk period without clock latency.
set_max_delay 888 -ignore_clock_latency -from $reset_inputs
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# With scan_en low the chains carry no functional data, so their ports are
# only bounded, like the resets; the shift mode holds them to their budgets.
set_input_delay  0 -clock cclk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay 0 -clock cclk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  0 -clock lclk [get_ports {scan_in[8]}]
set_output_delay 0 -clock lclk [get_ports {scan_out[8]}]
set_input_delay  0 -clock hclk [get_ports {scan_in[9]}]
set_output_delay 0 -clock hclk [get_ports {scan_out[9]}]

# Scan inputs carry no functional data; bounded to one cclk period.
set_max_delay 888 -ignore_clock_latency -from $scan_inputs
# Scan inputs carry no functional data, so they have no hold check here.
set_false_path -hold -from $scan_inputs
# Scan outputs carry no functional data; bounded to one cclk period.
set_max_delay 888 -ignore_clock_latency -to $scan_outputs
# Scan outputs carry no functional data, so they have no hold check here.
set_false_path -hold -to $scan_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# lclk to cclk: crossing-buffer write pointer in Gray code and link handshake,
# each through a two-stage synchronizer; skew bounded to one cclk period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks cclk]
# lclk to cclk: synchronized crossing, no hold relation between the clocks.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks cclk]

# cclk to lclk: free pointer and done FIFO pointer in Gray code, admission
# tokens and link handshake, each through a synchronizer; bounded to one cclk period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks lclk]
# cclk to lclk: synchronized crossing, no hold relation between the clocks.
set_false_path -hold -from [get_clocks cclk] -to [get_clocks lclk]

# hclk to cclk: register request by pulse synchronizer, address and data held
# until it is seen; bounded to one cclk period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cclk]
# hclk to cclk: synchronized crossing, no hold relation between the clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cclk]

# cclk to hclk: acknowledge by pulse synchronizer, read data held until it is
# seen; bounded to one cclk period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks hclk]
# cclk to hclk: synchronized crossing, no hold relation between the clocks.
set_false_path -hold -from [get_clocks cclk] -to [get_clocks hclk]
