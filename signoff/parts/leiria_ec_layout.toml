# Leiria-EC top-level sign-off: the frozen layout, judged at both grades

[files]
synth = "build/leiria_ec/synth/leiria_ec.v"
def = "build/leiria_ec/flow/results/6_final.def"
gds = "build/leiria_ec/flow/results/6_final.gds"
