include = "signoff/bert_top.limits.toml"
design = "designs/bert_top.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
