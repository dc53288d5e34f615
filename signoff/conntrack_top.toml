include = "signoff/conntrack_top.limits.toml"
design = "designs/conntrack_top.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func_on"
sdc = ["constraints/conntrack_top/func_on.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/conntrack_top/func_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/conntrack_top/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "conntrack_partition"
lef = "build/partition/abstract/conntrack_partition.lef"
gds = "build/partition/6_final.gds"
lib = { slow = "build/partition/abstract/conntrack_partition_SS.lib", typical = "build/partition/abstract/conntrack_partition_TT.lib", fast = "build/partition/abstract/conntrack_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains are stitched after placement; the RTL ties their outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "hresetn"]
reason = "asynchronous reset inputs, synchronized into both domains"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_trk_good"]
reason = "power-good from the board's regulator"

# drivers and loads at every port, and the shift mode's budgets, which the
# specification leaves to the project: the functional budgets at 10 ns
[[timing.port]]
name = "*"
modes = ["func_on", "func_off"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
