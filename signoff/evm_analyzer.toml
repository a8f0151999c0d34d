include = "signoff/evm_analyzer.limits.toml"
design = "design.json"

# The kit's macros, taken with the kit's corrected models
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# The kit's view of this one is a black box, so simulation uses the project's model
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
