# Foshan-ADP hard macro: the sign-off settings that release 1.0 and the flush ECO share

# The modes are each configuration's own

# Kit memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# The kit's model of the register file has other pins than its LEF
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Scan lockup latches join registers of different clock nets on one chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds a chain's bit for half a cycle where the chain passes from one clock net to another; they are in the scan path alone"

# APB addresses are word aligned, and no register is wider than 16 bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface decodes paddr[7:2] alone, and the widest register (SLOTMAP) takes pwdata[15:0]"

# Resets
# Each reset pin enters its two-flop synchronizer (adp_reset_sync), which releases the reset on its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset pin enters only the two flops of its synchronizer, u_rst_core or u_rst_apb, which release it on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in shift, scan_mode takes both resets from the pins past their synchronizers, so the tester drives them with its own timing"

# Handshakes between clk and apb_pclk: each request and acknowledge crosses through an adp_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_apb_side.request*", "u_cfg.u_apb_side.status_acknowledge*", "u_cfg.u_core_side.acknowledge*",
        "u_cfg.u_core_side.reload*", "u_cfg.u_core_side.status_request*"]
reason = "four-phase request and acknowledge of the configuration transfer and the status return, two flops each"

# Held words: copied before the request rises, taken on the other side behind a synchronized request. The
# configuration word stays until the acknowledge, or where a reset cuts the handshake short until one apb_pclk
# cycle after the request drops; the longest clk period of the interface (Foshan-ADP interface, Ports) puts the
# core's take inside that cycle
[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_apb_side.hold*"]
reason = "configuration word, copied before the request rises and held until the acknowledge, or where a reset cuts the handshake short for one apb_pclk cycle after the request drops, which covers the core's take at the clk periods that the interface allows; the core takes it when u_sync_request shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_core_side.status_hold*"]
reason = "status word, copied while no request is up and held until the acknowledge; the APB side takes it when u_sync_status_request shows the request"
