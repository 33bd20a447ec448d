include = "signoff/alaotra_btb.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
