# Uplink beam-domain EVM and SINR analyzer

`evm_analyzer` is one flat ASAP7 block that takes the frequency-domain grid of
one two-layer uplink user group on a 64-RB slice of a 100 MHz, 30 kHz-spaced
carrier. It combines eight receive streams into four beams with per-RB
weights, estimates the channel from the type-1 DMRS, equalizes both layers
with a per-tone 2x2 MMSE, removes a common phase per layer, and measures
error power, signal power and the error cross term per RB and layer. It runs
at 1.0625 GHz (941 ps) with eight SRAMs, and the baseband chip carries 20 of
them.

Layout picture: not yet made (see Status).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | not yet run | - |
| lane latency, every tone | one value, at most 64 cycles | not yet run | - |
| clear time of two buffered symbols | at most 37,907 cycles | not yet run | - |
| synthesized cells | about 50,000 | not yet run | - |
| starting utilization, outline | 53%, 2:1 | not yet run | - |

## Status

Open: everything below the specification. This table is updated with each
landing, and every figure names the run and commit that made it.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), unit boundaries (`units.rst`), the lane schedule, the design review |
| `model/` | the bit-exact Python reference model and the stimulus generator |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `tests/` | generated test cases and unit benches |
| `flow/` | constraints by mode, ORFS settings and the project's own Tcl stages |
| `signoff/` | the sign-off configuration and its pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off, together with OpenROAD-flow-scripts, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy.

## Test command

    bash .ci/run

runs `make ci`: the model's self-checks, the check that the generated cases
match their generator, `signoff run signoff/evm_analyzer.toml --only
lock,design,bench`, the flow through global placement with its checks, and
`signoff run --early` on the placed database.
