# Brenta-SMI sign-off configuration of the metal-only trunk ECO (release 1.3)
#
# The same block as signoff/brenta_smi.toml, judged on the database of the trunk ECO
# (flow/trunk_eco.py), which starts from release 1.2's final database and changes wires and vias only.
# Everything below [frozen] repeats signoff/brenta_smi.toml, since included files can't override one another.

include = "signoff/brenta_smi.limits.toml"
name = "brenta_smi_eco"
design = "design.json"

# Equivalence and gate-level runs on about 62,000 placed cells and eight macros can take over an hour, so every time-out is tripled.
patience = 3

# The ECO moves wires and vias only; every cell, pin, port and the outline stay as release 1.2 has them.
# Of the masks, it leaves everything from V7 up alone: the trunk and signal wires it routes again lie
# on M2 to M7, and their vias on V1 to V6, whose V1 vias draw their lower pads on M1.
[frozen]
start = "build/flow/6_final.odb"
keep = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_final.odb"
gds = "build/flow/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scratchpad banks
[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.sv"]

# APB byte address
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the interface ignores the byte offset in paddr[1:0]"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into 16 chains after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each reset input passes a two-stage synchronizer in its own domain. Shift, where test_mode bypasses both, only moves the scan chains and has no crossing to search."

# Handshakes between clk_core and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.apb_hold", "u_cdc.apb_phase", "u_cdc.apb_answer"]
reason = "start toggles and the APB reset handshake, each bit into a two-stage synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_toggle", "u_cdc.core_hold", "u_cdc.core_phase", "u_cdc.core_answer", "g_agu[*].u_agu.active"]
reason = "completion toggles, active levels and the core reset handshake, each bit into a two-stage synchronizer in pclk"

# Descriptor capture
[[crossing]]
scheme = "qualified"
from = ["u_apb.indirect", "u_apb.source", "u_apb.base", "u_apb.loop"]
reason = "descriptor fields are written only while the stream is idle and are loaded by the core only after the synchronized start toggle"
