# Pickering-PEC sign-off settings shared by the frozen design and the ECO

# Macros simulate by the project's models: the kit's register file model has
# other port names, and its RAM models OR each write into the old word.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan is inserted during placement, so only the layout has it
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted during placement; in functional use scan_en and test_mode are 0"

# The raw core reset also gates the valid and ready of the two streams, so
# that no beat is taken on the first edge of a reset. The loader and event
# queue are held by the synchronized reset at the same time, so a capture
# that the release of core_rst_n upsets is cleared before it is used.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_reassembler.*"]
reason = "ref_tvalid and evt_tready are ANDed with core_rst_n; the receiving registers stay in synchronous reset for two core_clk cycles after the release"

# Both resets into the pec_reset_sync chains of their own domain and of the other
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_core_reset_sync.*", "u_apb_reset_sync.*", "u_core_reset_to_apb.*", "u_apb_reset_to_core.*"]
reason = "asynchronous reset ports into the two-stage pec_reset_sync chains, which release each reset in core_clk and in apb_clk"

# Toggles of the configuration and snapshot handshake, and the core's ready flag
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_update.request", "u_regs.u_update.acknowledge", "u_regs.core_ready"]
reason = "each toggle or level crosses through a two-flop pec_sync"

# Data held while a toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_regs.config_words", "u_regs.u_update.command_*"]
reason = "configuration words and the command stay unchanged from the request toggle until its acknowledge returns; the core takes them on the synchronized request"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["evt_tlast", "evt_tdata[51]", "evt_tdata[52]", "evt_tdata[53]", "evt_tdata[54]", "evt_tdata[55]", "evt_tdata[59]", "evt_tdata[63]", "phy_ul_tx_data[22]", "phy_ul_tx_data[54]"]
reason = "every event record is one beat with tlast high; flag bits 3 to 7, the top bit of the kind (1 to 4) and the top bit of the link (0 or 1 at two links) are always 0; bit 22 of every uplink word is the 0 of its tag 0b101"

# APB inputs that the register map does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb"]
reason = "registers are 32-bit words, so the byte address and the write strobes are ignored as the interface states"

# Port budgets in the modes that the limits leave out. The SDC constrains
# every port in both modes, so that nothing is unconstrained in either.
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ref_t*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "evt_t*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports carry no data in functional use; they take the symbol ports' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# Activity for power: the sustained workload on both links
[power]
workload = "test=workload"
