include = ["signoff/ingress_packer.limits.toml", "signoff/ingress_packer.common.toml"]
design = "design.json"

[files]
synth = "build/ingress_packer/synth.v"
def = "build/ingress_packer/final.def"
gds = "build/ingress_packer/final.gds"


# Power goal of release 2.0, the project's own. The slices' write and read
# clock pins and the lane FIFOs' read clock pins run only on their accesses,
# which the Liberty puts at about 22 mW below release 1.3's 255.8 mW in the
# sustained window (about 234 mW); the bound keeps 2 mW over that estimate
# for the gates' own power and the signal pins.
[[goal]]
figure = "power_mw"
max = 236
