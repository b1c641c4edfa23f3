# ----------------------------------------------------------------------------
# yellowfin_gemv.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/yellowfin_gemv.limits.toml", "signoff/yellowfin_gemv.bumps.toml"]
design = "design.json"

# The partition's views, or the top flow's placeholder while they are
# missing: -D partition_views=build/yellowfin_gemv/placeholder
[vars]
partition_views = "build/gemv_partition/views"

[files]
synth = "build/yellowfin_gemv/synth.v"
odb   = "build/yellowfin_gemv/final.odb"
gds   = "build/yellowfin_gemv/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/yellowfin_gemv.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yellowfin_gemv.shift.sdc"]

# ============================================================================
# Port budgets of our own
# ============================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "status*"
output_ns = [0.0, 0.38]

# Functional ports keep their budgets in the shift mode.
[[timing.port]]
name      = "weight*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name     = "ingress_valid"
modes    = ["shift"]
input_ns = [0.0, 0.56]

[[timing.port]]
name     = "ingress_config"
modes    = ["shift"]
input_ns = [0.0, 0.56]

[[timing.port]]
name     = "ingress_data*"
modes    = ["shift"]
input_ns = [0.0, 0.56]

[[timing.port]]
name      = "ingress_ready"
modes     = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = "result*"
modes     = ["shift"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ingress_rst_n"]
reason = "asynchronous reset pins, each taken only into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.reset_n"]
to     = ["u_ingress_reset.*"]
reason = "the core's synchronized reset holds the ingress reset synchronizer, so the ingress domain releases second"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.reset_n"]
to     = ["u_crossing.u_core_reset_sync.*"]
reason = "the core's synchronized reset, seen by the FIFO's write side to clear its pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.write_gray", "u_crossing.read_gray", "u_crossing.write_pointer[3]"]
reason = "Gray pointers of the crossing FIFO; the top bit of a Gray count equals the binary count's, so synthesis keeps one register, write_pointer[3], for both"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.clear_request", "u_crossing.clear_acknowledge"]
reason = "four-phase handshake that clears the crossing after an ingress reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.dropped"]
reason = "dropped-beat flag, held until a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.g_word[*].word"]
to     = ["u_crossing.read_word"]
reason = "FIFO words, read into the head register only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_partition*.scan_in"]
modes  = ["func"]
reason = "scan data into the partitions' chains, which the functional mode never shifts: scan_enable is held at 0 there, so every scan flip-flop takes its functional input"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# The GDS is the one that the partition's own sign-off run reads
[[macro]]
name = "gemv_partition"
lef  = "$partition_views/gemv_partition.lef"
gds  = "build/gemv_partition/final.gds"
lib  = { slow = "$partition_views/gemv_partition_slow.lib", typical = "$partition_views/gemv_partition_typical.lib", fast = "$partition_views/gemv_partition_fast.lib" }

# ============================================================================
# Generated views
# ============================================================================

[[rebuilt]]
committed = "signoff/yellowfin_gemv.bumps.toml"
built     = "build/yellowfin_gemv/bumps.toml"

# ============================================================================
# Inserted test logic
# ============================================================================

# The chains are stitched after placement, so the final netlist rewires
# scan_out and the scan inputs. Functional comparison holds the enable low.
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D scan chains stitched by location after global placement"
