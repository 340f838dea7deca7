# modes
[[mode]]
name = "func"
sdc = ["sdc/pvm_func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["sdc/pvm_shift.sdc"]
corners = ["SS", "FF"]

# macros, with the kit's LEF and typical Liberty
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
reason = "each reset pin enters the two-flop reset synchronizer of its own domain and the two-flop synchronizer that shows its state to the other domain, with no logic ahead of either"

# pclk to clk_core
# Flat synthesis names each register after the highest net that it drives,
# so the names are the netlist's, not the RTL's.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.release_toggle"]
reason = "request level and slot release toggles, each into a pvm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_wdata", "u_regs.request_write"]
reason = "held while the request level is high, and taken when the synchronized level starts a command"

# clk_core to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.event_toggle"]
reason = "acknowledge level and event toggles, each into a pvm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data", "u_regs.answer_error"]
reason = "held while the acknowledge level is high, and taken when the synchronized acknowledge completes the transfer"

[[crossing]]
scheme = "qualified"
from = ["peak_lag", "peak_mag", "peak_window"]
reason = "held from one peak to the next by registers without a reset, which load only at a search's end, and loaded into the shadow on the edge of the synchronized peak toggle"

[power]
workload = "test=workload"

# inputs that the register file does not read
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface ignores the protection type, and addresses are word addresses with the two byte bits ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts in the setup phase on apb_psel and ends with apb_pready in the access phase; the register file needs no separate access-phase strobe"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]"]
reason = "no writable field uses write-data bits 15 to 8"
