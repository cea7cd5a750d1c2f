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
from = ["u_lockstep.fatal", "u_config.error_summary"]
reason = "the sticky fatal level and the error summary enter clk_safe through two-flop synchronisers; named by their registers, as the netlist names them"

# POWER
# Each micro-bump feeds the M9 straps of its net that cross its 16 um pad, at four points a strap.
# flow/bumps.tcl prints these from the power grid: VDD bumps on a 50 um grid from (12.5, 12.5) um,
# VSS bumps on the same grid from (37.5, 37.5) um.
[power]
sources.VDD = [["M9", 15.160, 6.500], ["M9", 15.160, 10.500], ["M9", 15.160, 14.500], ["M9", 15.160, 18.500], ["M9", 7.160, 6.500], ["M9", 7.160, 10.500], ["M9", 7.160, 14.500], ["M9", 7.160, 18.500], ["M9", 15.160, 56.500], ["M9", 15.160, 60.500], ["M9", 15.160, 64.500], ["M9", 15.160, 68.500], ["M9", 7.160, 56.500], ["M9", 7.160, 60.500], ["M9", 7.160, 64.500], ["M9", 7.160, 68.500], ["M9", 15.160, 106.500], ["M9", 15.160, 110.500], ["M9", 15.160, 114.500], ["M9", 15.160, 118.500], ["M9", 7.160, 106.500], ["M9", 7.160, 110.500], ["M9", 7.160, 114.500], ["M9", 7.160, 118.500], ["M9", 63.160, 6.500], ["M9", 63.160, 10.500], ["M9", 63.160, 14.500], ["M9", 63.160, 18.500], ["M9", 55.160, 6.500], ["M9", 55.160, 10.500], ["M9", 55.160, 14.500], ["M9", 55.160, 18.500], ["M9", 63.160, 56.500], ["M9", 63.160, 60.500], ["M9", 63.160, 64.500], ["M9", 63.160, 68.500], ["M9", 55.160, 56.500], ["M9", 55.160, 60.500], ["M9", 55.160, 64.500], ["M9", 55.160, 68.500], ["M9", 63.160, 106.500], ["M9", 63.160, 110.500], ["M9", 63.160, 114.500], ["M9", 63.160, 118.500], ["M9", 55.160, 106.500], ["M9", 55.160, 110.500], ["M9", 55.160, 114.500], ["M9", 55.160, 118.500], ["M9", 119.160, 6.500], ["M9", 119.160, 10.500], ["M9", 119.160, 14.500], ["M9", 119.160, 18.500], ["M9", 111.160, 6.500], ["M9", 111.160, 10.500], ["M9", 111.160, 14.500], ["M9", 111.160, 18.500], ["M9", 119.160, 56.500], ["M9", 119.160, 60.500], ["M9", 119.160, 64.500], ["M9", 119.160, 68.500], ["M9", 111.160, 56.500], ["M9", 111.160, 60.500], ["M9", 111.160, 64.500], ["M9", 111.160, 68.500], ["M9", 119.160, 106.500], ["M9", 119.160, 110.500], ["M9", 119.160, 114.500], ["M9", 119.160, 118.500], ["M9", 111.160, 106.500], ["M9", 111.160, 110.500], ["M9", 111.160, 114.500], ["M9", 111.160, 118.500]]
sources.VSS = [["M9", 43.160, 31.500], ["M9", 43.160, 35.500], ["M9", 43.160, 39.500], ["M9", 43.160, 43.500], ["M9", 35.160, 31.500], ["M9", 35.160, 35.500], ["M9", 35.160, 39.500], ["M9", 35.160, 43.500], ["M9", 43.160, 81.500], ["M9", 43.160, 85.500], ["M9", 43.160, 89.500], ["M9", 43.160, 93.500], ["M9", 35.160, 81.500], ["M9", 35.160, 85.500], ["M9", 35.160, 89.500], ["M9", 35.160, 93.500], ["M9", 43.160, 131.500], ["M9", 43.160, 135.500], ["M9", 43.160, 139.500], ["M9", 43.160, 143.500], ["M9", 35.160, 131.500], ["M9", 35.160, 135.500], ["M9", 35.160, 139.500], ["M9", 35.160, 143.500], ["M9", 91.160, 31.500], ["M9", 91.160, 35.500], ["M9", 91.160, 39.500], ["M9", 91.160, 43.500], ["M9", 83.160, 31.500], ["M9", 83.160, 35.500], ["M9", 83.160, 39.500], ["M9", 83.160, 43.500], ["M9", 91.160, 81.500], ["M9", 91.160, 85.500], ["M9", 91.160, 89.500], ["M9", 91.160, 93.500], ["M9", 83.160, 81.500], ["M9", 83.160, 85.500], ["M9", 83.160, 89.500], ["M9", 83.160, 93.500], ["M9", 91.160, 131.500], ["M9", 91.160, 135.500], ["M9", 91.160, 139.500], ["M9", 91.160, 143.500], ["M9", 83.160, 131.500], ["M9", 83.160, 135.500], ["M9", 83.160, 139.500], ["M9", 83.160, 143.500], ["M9", 139.160, 31.500], ["M9", 139.160, 35.500], ["M9", 139.160, 39.500], ["M9", 139.160, 43.500], ["M9", 131.160, 31.500], ["M9", 131.160, 35.500], ["M9", 131.160, 39.500], ["M9", 131.160, 43.500], ["M9", 139.160, 81.500], ["M9", 139.160, 85.500], ["M9", 139.160, 89.500], ["M9", 139.160, 93.500], ["M9", 131.160, 81.500], ["M9", 131.160, 85.500], ["M9", 131.160, 89.500], ["M9", 131.160, 93.500], ["M9", 139.160, 131.500], ["M9", 139.160, 135.500], ["M9", 139.160, 139.500], ["M9", 139.160, 143.500], ["M9", 131.160, 131.500], ["M9", 131.160, 135.500], ["M9", 131.160, 139.500], ["M9", 131.160, 143.500]]
