# Brenta-SMI sign-off configuration of the crossing ECO (release 1.4)
#
# The same block as signoff/brenta_smi.toml, judged on the database of the crossing ECO
# (flow/crossing_eco.py), which starts from release 1.3's final database and adds the gates of the RTL
# patch eco/crossing.patch. The patched RTL and bench are the copy under build/eco/src (eco/design.json).
# Everything below [frozen] repeats signoff/brenta_smi.toml, since included files can't override one another.

include = "signoff/brenta_smi.limits.toml"
name = "brenta_smi_crossing"
design = "eco/design.json"

# Equivalence and gate-level runs on about 62,000 placed cells and eight macros can take over an hour, so every time-out is tripled.
patience = 3

# The ECO adds gates in filler sites (the check does not count fill) and routes their nets again; every
# other cell, every pin and port, the clock tree and the outline stay as release 1.3 has them, and so does
# everything from V7 up.
[frozen]
start = "build/flow/8_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[files]
synth = "build/eco/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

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
model = ["build/eco/src/rtl/model/fakeram_256x64.sv"]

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
