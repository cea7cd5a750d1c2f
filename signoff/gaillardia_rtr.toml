include = "signoff/gaillardia_rtr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/gaillardia_rtr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gaillardia_rtr/base/6_final.odb"
gds = "build/flow/results/asap7/gaillardia_rtr/base/6_final.gds"

# MEMORY
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The link budgets are the specification's. These entries add the scan and safety ports, the shift
# mode, and the drivers and loads of every port.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "safe_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_noc_n", "rst_safe_n"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_lockstep.fatal", "u_config.error_level"]
reason = "the sticky fatal level and the held error level enter clk_safe through two-flop synchronisers; named by their registers, as the netlist names them"

# POWER
# Each micro-bump feeds the M9 straps of its net that cross its 16 um pad, at four points a strap.
# flow/bumps.tcl prints these from the power grid: VDD bumps on a 50 um grid from (12.5, 12.5) um,
# VSS bumps on the same grid from (37.5, 37.5) um.
[power]
sources.VDD = [["M9", 18.160, 6.500], ["M9", 18.160, 10.500], ["M9", 18.160, 14.500], ["M9", 18.160, 18.500], ["M9", 12.160, 6.500], ["M9", 12.160, 10.500], ["M9", 12.160, 14.500], ["M9", 12.160, 18.500], ["M9", 6.160, 6.500], ["M9", 6.160, 10.500], ["M9", 6.160, 14.500], ["M9", 6.160, 18.500], ["M9", 18.160, 56.500], ["M9", 18.160, 60.500], ["M9", 18.160, 64.500], ["M9", 18.160, 68.500], ["M9", 12.160, 56.500], ["M9", 12.160, 60.500], ["M9", 12.160, 64.500], ["M9", 12.160, 68.500], ["M9", 6.160, 56.500], ["M9", 6.160, 60.500], ["M9", 6.160, 64.500], ["M9", 6.160, 68.500], ["M9", 18.160, 106.500], ["M9", 18.160, 110.500], ["M9", 18.160, 114.500], ["M9", 18.160, 118.500], ["M9", 12.160, 106.500], ["M9", 12.160, 110.500], ["M9", 12.160, 114.500], ["M9", 12.160, 118.500], ["M9", 6.160, 106.500], ["M9", 6.160, 110.500], ["M9", 6.160, 114.500], ["M9", 6.160, 118.500], ["M9", 66.160, 6.500], ["M9", 66.160, 10.500], ["M9", 66.160, 14.500], ["M9", 66.160, 18.500], ["M9", 60.160, 6.500], ["M9", 60.160, 10.500], ["M9", 60.160, 14.500], ["M9", 60.160, 18.500], ["M9", 66.160, 56.500], ["M9", 66.160, 60.500], ["M9", 66.160, 64.500], ["M9", 66.160, 68.500], ["M9", 60.160, 56.500], ["M9", 60.160, 60.500], ["M9", 60.160, 64.500], ["M9", 60.160, 68.500], ["M9", 66.160, 106.500], ["M9", 66.160, 110.500], ["M9", 66.160, 114.500], ["M9", 66.160, 118.500], ["M9", 60.160, 106.500], ["M9", 60.160, 110.500], ["M9", 60.160, 114.500], ["M9", 60.160, 118.500], ["M9", 120.160, 6.500], ["M9", 120.160, 10.500], ["M9", 120.160, 14.500], ["M9", 120.160, 18.500], ["M9", 114.160, 6.500], ["M9", 114.160, 10.500], ["M9", 114.160, 14.500], ["M9", 114.160, 18.500], ["M9", 108.160, 6.500], ["M9", 108.160, 10.500], ["M9", 108.160, 14.500], ["M9", 108.160, 18.500], ["M9", 120.160, 56.500], ["M9", 120.160, 60.500], ["M9", 120.160, 64.500], ["M9", 120.160, 68.500], ["M9", 114.160, 56.500], ["M9", 114.160, 60.500], ["M9", 114.160, 64.500], ["M9", 114.160, 68.500], ["M9", 108.160, 56.500], ["M9", 108.160, 60.500], ["M9", 108.160, 64.500], ["M9", 108.160, 68.500], ["M9", 120.160, 106.500], ["M9", 120.160, 110.500], ["M9", 120.160, 114.500], ["M9", 120.160, 118.500], ["M9", 114.160, 106.500], ["M9", 114.160, 110.500], ["M9", 114.160, 114.500], ["M9", 114.160, 118.500], ["M9", 108.160, 106.500], ["M9", 108.160, 110.500], ["M9", 108.160, 114.500], ["M9", 108.160, 118.500]]
sources.VSS = [["M9", 45.160, 31.500], ["M9", 45.160, 35.500], ["M9", 45.160, 39.500], ["M9", 45.160, 43.500], ["M9", 39.160, 31.500], ["M9", 39.160, 35.500], ["M9", 39.160, 39.500], ["M9", 39.160, 43.500], ["M9", 33.160, 31.500], ["M9", 33.160, 35.500], ["M9", 33.160, 39.500], ["M9", 33.160, 43.500], ["M9", 45.160, 81.500], ["M9", 45.160, 85.500], ["M9", 45.160, 89.500], ["M9", 45.160, 93.500], ["M9", 39.160, 81.500], ["M9", 39.160, 85.500], ["M9", 39.160, 89.500], ["M9", 39.160, 93.500], ["M9", 33.160, 81.500], ["M9", 33.160, 85.500], ["M9", 33.160, 89.500], ["M9", 33.160, 93.500], ["M9", 45.160, 131.500], ["M9", 45.160, 135.500], ["M9", 45.160, 139.500], ["M9", 45.160, 143.500], ["M9", 39.160, 131.500], ["M9", 39.160, 135.500], ["M9", 39.160, 139.500], ["M9", 39.160, 143.500], ["M9", 33.160, 131.500], ["M9", 33.160, 135.500], ["M9", 33.160, 139.500], ["M9", 33.160, 143.500], ["M9", 93.160, 31.500], ["M9", 93.160, 35.500], ["M9", 93.160, 39.500], ["M9", 93.160, 43.500], ["M9", 87.160, 31.500], ["M9", 87.160, 35.500], ["M9", 87.160, 39.500], ["M9", 87.160, 43.500], ["M9", 81.160, 31.500], ["M9", 81.160, 35.500], ["M9", 81.160, 39.500], ["M9", 81.160, 43.500], ["M9", 93.160, 81.500], ["M9", 93.160, 85.500], ["M9", 93.160, 89.500], ["M9", 93.160, 93.500], ["M9", 87.160, 81.500], ["M9", 87.160, 85.500], ["M9", 87.160, 89.500], ["M9", 87.160, 93.500], ["M9", 81.160, 81.500], ["M9", 81.160, 85.500], ["M9", 81.160, 89.500], ["M9", 81.160, 93.500], ["M9", 93.160, 131.500], ["M9", 93.160, 135.500], ["M9", 93.160, 139.500], ["M9", 93.160, 143.500], ["M9", 87.160, 131.500], ["M9", 87.160, 135.500], ["M9", 87.160, 139.500], ["M9", 87.160, 143.500], ["M9", 81.160, 131.500], ["M9", 81.160, 135.500], ["M9", 81.160, 139.500], ["M9", 81.160, 143.500], ["M9", 141.160, 31.500], ["M9", 141.160, 35.500], ["M9", 141.160, 39.500], ["M9", 141.160, 43.500], ["M9", 135.160, 31.500], ["M9", 135.160, 35.500], ["M9", 135.160, 39.500], ["M9", 135.160, 43.500], ["M9", 141.160, 81.500], ["M9", 141.160, 85.500], ["M9", 141.160, 89.500], ["M9", 141.160, 93.500], ["M9", 135.160, 81.500], ["M9", 135.160, 85.500], ["M9", 135.160, 89.500], ["M9", 135.160, 93.500], ["M9", 141.160, 131.500], ["M9", 141.160, 135.500], ["M9", 141.160, 139.500], ["M9", 141.160, 143.500], ["M9", 135.160, 131.500], ["M9", 135.160, 135.500], ["M9", 135.160, 139.500], ["M9", 135.160, 143.500]]
