# MER analyzer sign-off settings shared by every release

# The kit's extra DRC rules (latch-up LU.c, and the NW and Activ extras) run on one
# core each; on the run C layout of 2026-12-20 they had not ended after 2.3 hours.
# The tool leaves them out of a release of over 10,000 cells, and so does this
# configuration; every run prints that they are left out.
[decks]
extra_rules = false

# Margins for metal-only changes on these base layers, with the uncertainty, OCV and port
# budgets of the limits unchanged
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Power and IR drop while the block measures: the workload's sustained stream of eight symbols,
# not the register read-back that takes most of the run
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "Registers and table words are 32-bit aligned and byte lanes come from apb_pstrb, so the two low address bits are not decoded. The slave starts a transfer on the first cycle of apb_psel and ends it with apb_pready, so it has no use for apb_penable."

# Clock-domain crossings: the APB handshake and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.xfer_request", "u_register_file.xfer_acknowledge"]
reason = "Four-phase handshake: the request and the acknowledge each pass a two-flop synchronizer in the receiving domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.core_ready", "u_apb_slave.apb_ready"]
reason = "Ready flags between the two resets: each is a flop of its own domain, cleared by that domain's reset, and passes a two-flop synchronizer in the other domain, where it cancels the handshake at a clock edge."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through a reset synchronizer in each domain that it resets."

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through a reset synchronizer in each domain that it resets."

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.xfer_address", "u_apb_slave.xfer_strobe", "u_apb_slave.xfer_write", "u_apb_slave.xfer_write_data"]
reason = "Held by the APB slave from the request's rise until the acknowledge; the core side captures or uses them only while the request synchronizer's output is high."

[[crossing]]
scheme = "qualified"
from = ["u_register_file.xfer_read_data", "u_register_file.xfer_error"]
reason = "Held under the acknowledge; the APB slave loads them into apb_prdata and apb_pslverr only when the acknowledge synchronizer's output completes the transfer."
