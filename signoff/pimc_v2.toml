# ==============================================================================
# pimc_v2.toml  Sign-off configuration of pimc release 2.0
# ==============================================================================

include  = "signoff/pimc_v2.limits.toml"
design   = "design.json"

# Gate-level runs and the timing sessions of 110,000 cells outlast the
# default time-outs
patience = 4

# The build folder can be moved to judge another run's layout
[vars]
build = "build/pimc_v2"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pimc_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched at placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[23]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies in write data bits 23 or 25 to 31, so synthesis removes their hold flops and the bits are ignored, as the register map states"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "core reset pin, sampled by its own two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["reg_rst_n"]
reason = "register port reset pin, sampled by its own two-flop synchronizer in the reg_clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request_reg"]
reason = "request level from reg_clk, two-flop synchronizer in the core"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.request_write_reg", "u_regport.request_address*", "u_regport.request_wdata*"]
reason = "address, write data and direction are held while the request is high and sampled on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.acknowledge_reg"]
reason = "acknowledge level from clk, two-flop synchronizer in the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_config.acknowledge_rdata*"]
reason = "read data is held while the acknowledge is high and sampled on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "pimc_rotation_cell"
text   = ["assign cl_next = (cl_sum[20] == cl_sum[19])", "(cl_sum[20] ? 20'h80000 : 20'h7ffff)"]
reason = "cl = u + floor((128 - u) / 256) lies between -522,240 and 522,239 for every 20-bit u, so the saturation of cl_next is never selected"
