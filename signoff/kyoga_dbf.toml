# ----------------------------------------------------------------------------
# kyoga_dbf.toml
# Sign-off configuration of the kyoga_dbf level
# ----------------------------------------------------------------------------

include = "signoff/kyoga_dbf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kyoga_dbf.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/kyoga_dbf.scan.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# register-level rules: fresh coefficient flags and steering words
[[extra_bench]]
top      = "kyoga_dbf_rules_tb"
files    = ["tb/kyoga_dbf_rules_tb.sv"]
plusargs = ["+test=fresh", "+test=steer_words"]
