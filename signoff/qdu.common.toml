# Settings of both grades, which sign off one layout

# The block runs about 48,000 cells on ASAP7, so each tool gets twice its usual time.
patience = 2

# Boundary of the ports that the functional budgets leave out
# The core clock, the core reset and the test ports see the same cluster buffers and
# loads as the links, in every mode.
[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every plain flop for a scan flop and stitches the 16 chains; functional mode holds both test controls low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.xreq", "u_csr.xack", "u_csr.need_config", "u_core_reset_sync.second_stage"]
reason = "handshake levels and the core reset state, each through a two-flop qdu_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xaddr", "u_apb.xwrite", "u_apb.xwdata", "u_apb.xstrb", "u_apb.xresend", "u_csr.xrdata"]
reason = "held by the four-phase handshake and sampled only after the synchronized request or acknowledge has risen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled as data by its own two-flop synchronizer and otherwise only gates the handshake output ports"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the APB protection attributes are ignored, as the specification states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the byte offset is ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register, TIMEOUT, holds 12 bits in byte lanes 0 and 1; the upper write data and strobes have nothing to write"


# Power
# The grid is fed over its M9 supply pins, which the cluster's mesh lands on.
[power]
mode = "func"
