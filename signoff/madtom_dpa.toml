include = "signoff/madtom_dpa.limits.toml"
design = "design.json"
# about 180,000 instances after the clock tree, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# lockup latches where a scan chain passes from one clock domain to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch on the launching register's clock holds the shift data for half a cycle across the skew between the reg_clk and core_clk trees"

# clocks, resets and test controls come from the chip's own drivers
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# scan ports in functional use, on the budgets of the pixel and count buses
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

# scan ports and, in shift, the functional ports take the tester's budget
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cnt_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# inputs that no register reads
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "registers are 32-bit words, so the two byte-address bits are ignored, and no register is wider than 24 bits"

# clock-domain crossings between reg_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
reason = "asynchronous assertion, release through two core_clk flip-flops"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_reg_sync.stage1", "u_reset.u_reg_sync.stage2"]
reason = "asynchronous assertion, release through two reg_clk flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_config.request", "u_cdc.u_config.acknowledge", "u_cdc.u_config.config_valid", "u_cdc.u_snapshot.request", "u_cdc.u_snapshot.acknowledge"]
reason = "levels of the four-phase handshakes of the configuration transfer and the status snapshot, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_config.transfer_set"]
to = ["u_cdc.u_config.config_latest"]
reason = "the configuration set is loaded a cycle before the request rises and held until the acknowledge; the core captures it through a clock gate enabled by the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_snapshot.read_word", "u_cdc.u_snapshot.clear"]
reason = "the status address and clear are loaded at the start of a snapshot and held until the next; the core reads them only in the cycle of the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_snapshot.status_data"]
to = ["u_csr.csr_rdata"]
reason = "the snapshot is loaded once per request and held while the request is high; the reg side takes it only when the synchronized acknowledge completes the request"
