# Top flow constraints

# Define the core clock
set clk_period 888.9
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define the APB clock
create_clock -name apb_clk -period 5000.0 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

# Limit the slew at every pin, the partitions' pins too
# The partitions' timing views have no slew limit on their inputs and a
# setup value that does not depend on the input slew, so a slow window bit
# into a north lane (1.1 ns at the pin, top-route-4) passed on the views and
# missed by 195 ps in flat timing. The limit equals the cells' own.
set_max_transition 320 [current_design]

# Bound the APB crossing
# The two clocks are asynchronous. Requests and answers cross as toggles into
# two-flop synchronizers, and their data is held until the far side has seen
# the toggle, so every path between the clocks only has to settle within one
# core period. Bound them without the clock latencies and drop their hold checks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Bound the resets
# rst_n and apb_rst_n are asynchronous at the pins and go only into reset
# synchronizers in both domains, so they get a bound instead of a budget and no
# hold check.
set_max_delay $clk_period -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# Budget the segment and fetch ports
set west_inputs [get_ports -filter "direction == input" {seg_* fetch_*}]
set west_outputs [get_ports -filter "direction == output" {seg_* fetch_*}]
set_input_delay {*}$core_outside -max 320 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 320 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# Budget the report port
set_input_delay {*}$core_outside -max 445 [get_ports rep_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rep_ready]
set_output_delay {*}$core_outside -max 445 [get_ports {rep_valid rep_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rep_valid rep_data*}]

# Budget the APB port
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Budget the scan port
# The test access beside the south edge registers these pins and takes 30% of
# the cycle.
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Give scan_en the whole cycle
# It changes only between shift and capture, many cycles ahead of a capture
# edge, and sign-off fixes it by case analysis in each mode. The flow still times its
# tree, so that the shift paths behind it get hold repair, but does not size
# the tree for speed.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Leave scan_en out of the bound into apb_clk
# That bound is meant for the APB handshake. The scan enable's input delay
# counts from the mean clk arrival, so the bound asked its tree to reach the
# apb_clk flops within one core period of that arrival. No mode needs this,
# because the enable settles many cycles ahead of a capture edge and sign-off
# holds it constant by case analysis in every mode.
if { ![info exists ::env(SIGNOFF_MODE)] && ![info exists ::SIGNOFF_MODE] } {
  # Flow only, because sign-off holds scan_en by case analysis
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks apb_clk]
}

# Give the scan inputs two core periods into apb_clk
# scan_in[15] feeds the apb_clk flops at the head of its chain. With scan_en
# low (func and bist hold it by case analysis) no scan input is selected, and
# the shift mode times these links at the tester clock. The crossing's bound
# counts the input from the mean clk arrival plus its 30% budget, which left
# about 95 ps for the input buffer and its wire (-10.5 ps in sign-off of
# top-route-9). A false path would leave the crossing unbounded, so these
# inputs keep a bound, of two periods. Hold stays checked.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks apb_clk]

# Tighten the repair where routing is known to cost more
# Buffers driving 20 to 50 of the cutter's mux inputs reached 0.36 to 0.40 ns
# of slew once routed, against 0.24 ns estimated at placement (top-route-7),
# so the flow splits such nets. The cutter's select tree sits behind its own
# clock gate and lands 60 to 75 ps after the history's byte trees. Paths from
# the history into the line registers met hold by 7 ps on the global routes
# and missed by up to 15.4 ps at FF once extracted (151 endpoints), so the flow
# repairs them with 22 ps more. Sign-off keeps the common limits.
if { ![info exists ::env(SIGNOFF_MODE)] && ![info exists ::SIGNOFF_MODE] } {
  set_max_fanout 16 [current_design]
  set_clock_uncertainty -hold 30 [get_pins u_cutter/line*_q*/CLK]
}
