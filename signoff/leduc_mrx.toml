# LEDUC-MRX sign-off, flat block
include = "signoff/leduc_mrx.limits.toml"
design = "design.json"

# A flat block of 120,000 instances: every tool gets three times its usual time
patience = 3

# The database under judgement: -D stage=3_place times a trial of the logic
# checks on the placed database before routing
[vars]
results = "build/flow/results/asap7/leduc_mrx/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

# The kit's model of this macro has the wrong ports, so the project keeps its own
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops and stitches the 16 chains after placement. The RTL leaves scan_in unread and ties scan_out low."

# Resets. In test mode the reset synchronisers are bypassed, so the raw
# pins reach the registers there and need an entry of their own.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_cfg_n"]
modes = ["func"]
reason = "Each reset pin is synchronised in its own domain by a two-stage reset synchroniser."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronisers, so the tester drives each reset pin directly as its domain's synchronous reset and holds it steady around every shift and capture pulse."

# Gray row pointers of the crossing FIFO
[[crossing]]
scheme = "synchroniser"
from = ["*publish_gray", "*read_gray"]
reason = "Gray row pointers between clk_core and clk_fab. One bit changes per source cycle, and each bit is bounded at 0.7 ns of data path."

# Register handshake between clk_cfg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["*request_level", "*acknowledge_level"]
reason = "Four-phase request and acknowledge levels of the register port."

[[crossing]]
scheme = "qualified"
from = ["*request_tag", "*request_write", "*request_addr", "*request_wdata", "*acknowledge_tag", "*acknowledge_rdata"]
reason = "Address, data, tags and read data are held stable while the synchronised request or acknowledge level that qualifies them is high."

# Each FIFO side tells the other of its resets
[[crossing]]
scheme = "synchroniser"
from = ["*core_active", "*core_echo", "*fab_active", "*fab_echo"]
reason = "Reset notice and echo levels between the FIFO's write and read sides."

# In shift mode each controller's scan-leg and pulse-gate enables, registered
# on its PLL clock, enter clock gates that scan_clk drives. signoff-7 found
# them there on release-3 (signoff-6 had not listed them). In capture the scan
# ports are bounded as asynchronous pins, as in function.
[[crossing]]
scheme = "other"
from = ["occ_core.scan_enable", "occ_core.gate_enable", "occ_fab.scan_enable", "occ_fab.gate_enable"]
to = ["occ_core.u_scan_gate.u_icg.ENA", "occ_core.u_pulse_gate.u_icg.ENA", "occ_fab.u_scan_gate.u_icg.ENA", "occ_fab.u_pulse_gate.u_icg.ENA"]
modes = ["shift"]
reason = "These enables change only after scan_en or scan_mode changes, and the tester holds scan_clk low around every such edge (integration notes, tester protocol), so the clock gates' latches are open while the enables settle. The controllers' netlist simulation asserts that no enable moves while scan_clk is high; make occ-protocol-bad shows that assertion fail."

[[crossing]]
scheme = "static"
from = ["scan_occ_sel"]
reason = "The capture domain is chosen once per test and held through every pattern."

# Clock and reset pins in function: the specification's port entries name
# only the interfaces, so the driver that the constraints give these pins is
# stated here
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
