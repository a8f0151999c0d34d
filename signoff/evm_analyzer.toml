include = "signoff/evm_analyzer.limits.toml"
design = "design.json"
