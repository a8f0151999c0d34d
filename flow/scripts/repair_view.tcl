# The flow's timing view after placement: the functional SDC with both scan controls free, so that
# shift paths get hold repair beside the functional ones, on the built tree.
set ::scan_controls_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# Scan data and the reset ports' bypass through reset_sync exist only in shift, where sign-off judges their setup at 10 ns.
set_false_path -setup -to [get_pins -hierarchical */SI]
# With scan_mode free the reset ports reach every control register and clock gate enable through the
# bypass, a shift-only path. In func they load only the synchronizers' asynchronous resets and the gates
# of weight_ready, report_valid and apb_ready, and those paths stay timed.
set_false_path -setup -from [get_ports {rst_n presetn}] -to [concat [all_registers -data_pins] [get_pins -hierarchical */ENA]]
