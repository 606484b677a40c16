# elara_mc, scan shift mode (ps, fF)

# Clocks
# All four clocks shift at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_txphy -period 10000 [get_ports clk_txphy]
set_clock_uncertainty -setup 40 [get_clocks clk_txphy]
set_clock_uncertainty -hold 10 [get_clocks clk_txphy]

create_clock -name clk_rxphy -period 10000 [get_ports clk_rxphy]
set_clock_uncertainty -setup 40 [get_clocks clk_rxphy]
set_clock_uncertainty -hold 10 [get_clocks clk_rxphy]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift
# scan_en is 1 while shifting but is not held by case analysis here. It is
# timed as a port below, because the functional mode holds it at 0 and its
# network would otherwise be timed in no mode.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get 10% each way, and their
# setup checks 10% more.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets, 40% of the port's clock period each way, counted from each
# clock's mean arrival at its registers
source /opt/signoff/sdc.tcl
set budget 4000

# clk_core: fabric, north edge
set core_clock [at_mean_arrival clk_core]
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay {*}$core_clock -max $budget $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max $budget $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# clk_txphy: PHY transmit, south edge
set txphy_clock [at_mean_arrival clk_txphy]
set_output_delay {*}$txphy_clock -max $budget [get_ports phy_tx_*]
set_output_delay {*}$txphy_clock -min 0 [get_ports phy_tx_*]

# clk_rxphy: PHY receive, south edge
set rxphy_clock [at_mean_arrival clk_rxphy]
set_input_delay {*}$rxphy_clock -max $budget [get_ports phy_rx_*]
set_input_delay {*}$rxphy_clock -min 0 [get_ports phy_rx_*]

# clk_ring: register ring, west in and east out
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring_clock -max $budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $budget [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan ports, each on its chain's clock
# Chains never mix clocks.
set scan_chain_clocks {
  clk_core  {0 1 2 3 4 5 6 7 8 9 10 11}
  clk_txphy {12}
  clk_rxphy {13 14}
  clk_ring  {15}
}
dict for {clock chains} $scan_chain_clocks {
  set scan_clock [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay {*}$scan_clock -max $budget [get_ports scan_in[$chain]]
    set_input_delay {*}$scan_clock -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$scan_clock -max $budget [get_ports scan_out[$chain]]
    set_output_delay {*}$scan_clock -min 0 [get_ports scan_out[$chain]]
  }
}

# Clock domain crossings
# The clocks stay asynchronous in shift. Every pair that exchanges data is
# bounded at the shift period, with clock latency ignored, and has no hold check.
# The pairs and what they carry:
#   clk_core to clk_txphy    TX FIFO Gray write pointer, FIFO words read under it, clk_core reset status
#   clk_txphy to clk_core    TX FIFO Gray read pointer, clk_txphy reset status
#   clk_rxphy to clk_core    RX FIFO Gray write pointer, FIFO words read under it, clk_rxphy reset status
#   clk_core to clk_rxphy    RX FIFO Gray read pointer, clk_core reset status
#   clk_ring to clk_core     ring request toggle and its held configuration
#   clk_core to clk_ring     ring acknowledge toggle and its sampled status
set shift_period 10000

# TX FIFO, clk_core to clk_txphy: asynchronous, Gray pointer and words held until read
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_txphy]
# TX FIFO, clk_core to clk_txphy: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_txphy]

# TX FIFO, clk_txphy to clk_core: asynchronous, Gray read pointer and reset status
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_txphy] -to [get_clocks clk_core]
# TX FIFO, clk_txphy to clk_core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_txphy] -to [get_clocks clk_core]

# RX FIFO, clk_rxphy to clk_core: asynchronous, Gray pointer and words held until read
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_rxphy] -to [get_clocks clk_core]
# RX FIFO, clk_rxphy to clk_core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_rxphy] -to [get_clocks clk_core]

# RX FIFO, clk_core to clk_rxphy: asynchronous, Gray read pointer and reset status
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rxphy]
# RX FIFO, clk_core to clk_rxphy: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rxphy]

# Ring node, clk_ring to clk_core: asynchronous, request toggle and data held until acknowledged
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring node, clk_ring to clk_core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Ring node, clk_core to clk_ring: asynchronous, acknowledge toggle and status held until sampled
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Ring node, clk_core to clk_ring: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Scan enable
# The tester moves scan_en between the last shift edge and the capture edge,
# so it gets the scan budget against each chain's clock, and every SE pin and
# regional clock gate is timed from the port at the shift period.
dict for {clock chains} $scan_chain_clocks {
  set scan_clock [at_mean_arrival $clock]
  set_input_delay {*}$scan_clock -max $budget -add_delay [get_ports scan_en]
  set_input_delay {*}$scan_clock -min 0 -add_delay [get_ports scan_en]
}

# scan_en timed against one PHY or ring clock also reaches the flops of the
# other two, which exchange no data with it. Those pairs are bounded like the
# crossings above, which already cover scan_en against clk_core.
set other_scan_clocks {clk_txphy clk_rxphy clk_ring}
foreach launch $other_scan_clocks {
  foreach capture $other_scan_clocks {
    if {$launch eq $capture} continue
    # scan_en between PHY and ring chains: asynchronous, bounded at the shift period
    set_max_delay $shift_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # scan_en between PHY and ring chains: no hold relation
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Reset inputs
# Each reset is asserted asynchronously and released through its reset
# synchronizer. The input keeps a budget on its own clock, and the bound below
# replaces the recovery check against that clock.
set reset_ports {
  rst_core_n  clk_core
  rst_txphy_n clk_txphy
  rst_rxphy_n clk_rxphy
  rst_ring_n  clk_ring
}
dict for {port clock} $reset_ports {
  set_input_delay {*}[at_mean_arrival $clock] -max $budget [get_ports $port]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
  # Reset input: asynchronous, bounded at the shift period from the pin
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports $port]
  # Reset input: asynchronous, no removal relation
  set_false_path -hold -from [get_ports $port]
}
