include = "signoff/sbc.limits.toml"
design = "design.json"

[files]
synth = "build/sbc/synth.v"
odb = "build/sbc/final.odb"
gds = "build/sbc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after global placement"

[power]
workload = "test=workload"

# scan ports in functional mode carry no data; the flow still times them to the core clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# shift mode: every port against the 40 ns test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# drive and load at every port in both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each into a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held", "u_status_sync.held"]
reason = "held data, loaded only at the start of a transfer and copied after the synchronized request toggles"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both reset ports are asserted asynchronously and released through reset_sync in each domain. An assertion also clears, at once, each handshake's request synchronizer and request flop on the other side. The capture flag that samples them, the enable of that side's copy gate, has only the reset of the registers that it gates, so it changes at an edge of the clock that it gates and has a period to settle before the gate's latch closes, and the copy that it calls for is taken whole from held data, which the sender does not change during a transfer. The kept offset of config_sync, which has no reset, takes the tracked offset through three stages and stops loading within three core edges of a core reset's assertion, before a value that the assertion disturbs reaches it. The core also samples both ports as data through sync_bit, to find the two resets low together"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the tester holds both resets inactive"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of core_clk and cfg_clk"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 15, so writes ignore the upper half of the bus"

# IHP's extra rules, which a release run of this size leaves out; the density rules are
# the chip's and are held by the project's own density check
[decks]
extra_rules = true
