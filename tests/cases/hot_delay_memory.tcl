# ----------------------------------------------------------------------------
# hot_delay_memory.tcl
# Register files at ten times their specified power
# ----------------------------------------------------------------------------

# Sourced by scripts/ir_estimate.tcl once the instance power is set. Each
# register file draws 12 mW instead of 1.2 mW, so the drop over the delay
# memory must exceed the limit and the estimate must fail.

set register_file_watts 12e-3

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    dict set instance_power [string map {\\ {}} [$inst getName]] $register_file_watts
}
