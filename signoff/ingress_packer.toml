include = ["signoff/ingress_packer.limits.toml", "signoff/ingress_packer.common.toml"]
design = "design.json"

[files]
synth = "build/ingress_packer/synth.v"
def = "build/ingress_packer/final.def"
gds = "build/ingress_packer/final.gds"

