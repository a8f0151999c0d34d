include = ["signoff/evm_analyzer.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/evm_analyzer/1_synth.v"
odb = "build/flow/evm_analyzer/6_final.odb"
gds = "build/flow/evm_analyzer/6_final.gds"

# Power from the workload run's full-load window: two symbols at the peak allocation
[power]
workload = "test=power"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Functional mode first: it is the main one
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Scan ports in functional mode, where the specification gives them no budget: the APB chain at its clock's budget, the core chains at the report budget
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; in functional mode both scan controls are 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the reset pins drive the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.commit_request", "u_apb_registers.commit_seen", "u_apb_registers.status_request", "u_apb_registers.status_seen", "u_reset_core.stage2", "u_reset_apb.stage2"]
reason = "request and acknowledge toggles of the commit and status handshakes, and each domain's reset seen from the other, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.committed_*", "u_apb_registers.status_select", "u_apb_registers.status_value"]
reason = "held data: the core loads the committed set and the selected count on the synchronized request, and the APB side reads the value after the synchronized acknowledge"

# Report format
[[allow]]
what = "constant_output"
names = ["report_data[52]", "report_data[53]", "report_data[54]", "report_data[55]", "report_data[56]", "report_data[57]", "report_data[58]", "report_data[59]", "report_data[60]", "report_data[61]"]
reason = "bits 61 to 52 of every report beat are zero by the report format (Interface, Report stream)"

# The kit's macros, taken with the kit's corrected models
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# The kit's view of this one is a black box, so simulation uses the project's model
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
