include = ["signoff/pheasant_bru.limits.toml", "signoff/pheasant_bru_common.toml"]
name = "pheasant_bru-eco1"
design = "build/eco/design.json"

[files]
synth = "build/pheasant_bru_eco1/synth.v"
odb = "build/pheasant_bru_eco1/final.odb"
gds = "build/pheasant_bru_eco1/final.gds"

[frozen]
start = "build/pheasant_bru/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_clkbuf_*", "u_csr.u_recovery_gate.u_icg", "u_csr.recovery_cycles*"]
reason = "the change adds the recovery cycle counter's clock gate, the root and four leaf buffers under it, and its 32 flip-flops as the gate's sinks; the released tree's cells, places and other sinks stay"

[[goal]]
figure = "cells_added"
max = 508

[[goal]]
figure = "cells_moved"
max = 0

# the edit clears the 284 nets that the change touches and the nets of the
# released cells within 1.5 um of a new cell, 768 in all, before the router
# runs; its later passes may move nets around the first pass's violations,
# for which a third more is allowed
[[goal]]
figure = "nets_rerouted"
max = 1000
