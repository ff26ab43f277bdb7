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
