include = "signoff/conntrack_top.limits.toml"
design = "designs/conntrack_top.json"
# the top is about six times the partition in cells, and its GDS holds eight
# copies of the partition: every tool gets four times its time-out
patience = 4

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

# Bumps on the 50 um grid, power on every second column from x = 35 um and
# ground between. Each source is the bump's point on the nearest M9 strap of
# its net. The partitions' VDD_TRK straps keep the partition's own 25 um pitch,
# so some lie up to 12 um beside their bump.
[power]
sources.VDD = [
  ["M9", 31.080, 35.0], ["M9", 131.080, 35.0], ["M9", 231.080, 35.0], ["M9", 331.080, 35.0],
  ["M9", 431.080, 35.0], ["M9", 531.080, 35.0], ["M9", 631.080, 35.0], ["M9", 731.080, 35.0],
  ["M9", 831.080, 35.0], ["M9", 931.080, 35.0], ["M9", 1031.080, 35.0], ["M9", 1131.080, 35.0],
  ["M9", 1231.080, 35.0], ["M9", 1331.080, 35.0], ["M9", 1431.080, 35.0], ["M9", 1531.080, 35.0],
  ["M9", 31.080, 235.0], ["M9", 131.080, 235.0], ["M9", 231.080, 235.0], ["M9", 331.080, 235.0],
  ["M9", 431.080, 235.0], ["M9", 531.080, 235.0], ["M9", 631.080, 235.0], ["M9", 731.080, 235.0],
  ["M9", 831.080, 235.0], ["M9", 931.080, 235.0], ["M9", 1031.080, 235.0], ["M9", 1131.080, 235.0],
  ["M9", 1231.080, 235.0], ["M9", 1331.080, 235.0], ["M9", 1431.080, 235.0], ["M9", 1531.080, 235.0],
]
sources.VDD_TRK = [
  ["M9", 37.680, 85.0], ["M9", 137.680, 85.0], ["M9", 239.760, 85.0], ["M9", 339.760, 85.0],
  ["M9", 441.840, 85.0], ["M9", 541.840, 85.0], ["M9", 643.920, 85.0], ["M9", 743.920, 85.0],
  ["M9", 846.000, 85.0], ["M9", 946.000, 85.0], ["M9", 1023.080, 85.0], ["M9", 1123.080, 85.0],
  ["M9", 1225.160, 85.0], ["M9", 1325.160, 85.0], ["M9", 1427.240, 85.0], ["M9", 1527.240, 85.0],
  ["M9", 37.680, 135.0], ["M9", 137.680, 135.0], ["M9", 239.760, 135.0], ["M9", 339.760, 135.0],
  ["M9", 441.840, 135.0], ["M9", 541.840, 135.0], ["M9", 643.920, 135.0], ["M9", 743.920, 135.0],
  ["M9", 846.000, 135.0], ["M9", 946.000, 135.0], ["M9", 1023.080, 135.0], ["M9", 1123.080, 135.0],
  ["M9", 1225.160, 135.0], ["M9", 1325.160, 135.0], ["M9", 1427.240, 135.0], ["M9", 1527.240, 135.0],
  ["M9", 37.680, 185.0], ["M9", 137.680, 185.0], ["M9", 239.760, 185.0], ["M9", 339.760, 185.0],
  ["M9", 441.840, 185.0], ["M9", 541.840, 185.0], ["M9", 643.920, 185.0], ["M9", 743.920, 185.0],
  ["M9", 846.000, 185.0], ["M9", 946.000, 185.0], ["M9", 1023.080, 185.0], ["M9", 1123.080, 185.0],
  ["M9", 1225.160, 185.0], ["M9", 1325.160, 185.0], ["M9", 1427.240, 185.0], ["M9", 1527.240, 185.0],
]
