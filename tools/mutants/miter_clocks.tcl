# Miter of two clock domains, with an optional environment rule around it (yosys -c)

yosys -import
package require json

set channel [open $::env(MUTANT_DESIGN)]
set files [dict get [json::json2dict [read $channel]] files]
close $channel

# One side of the miter
# As in miter.tcl, every instance of the top but the kept ones is cut out, and both sides share
# the cut instances' outputs as free inputs.
proc elaborate {root side} {
    global files

    foreach liberty $::env(MUTANT_MACRO_LIBERTY) {
        read_liberty -lib $liberty
    }
    read_slang --top fbc --keep-hierarchy --ignore-assertions \
        {*}[lmap file $files {file join $root $file}]
    hierarchy -top fbc
    yosys proc

    set cut [list fbc/c:u_*]
    foreach instance $::env(MUTANT_KEEP) {
        lappend cut fbc/c:$instance %d
    }
    select -set cut {*}$cut
    expose -evert @cut
    hierarchy -top fbc

    flatten
    memory_map
    opt_clean
    yosys rename fbc $side
    design -stash $side
}

elaborate $::env(MUTANT_GOLDEN) gold
elaborate $::env(MUTANT_COPY) gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Environment rule
# The rule's module wraps the miter and gates its trigger. Miter inputs that it leaves open are
# exposed again as free inputs of the new top.
if {$::env(MUTANT_RULE) eq ""} {
    miter -equiv -flatten gold gate miter
    hierarchy -top miter
    setundef -undriven -zero
} else {
    miter -equiv -flatten -make_outputs gold gate miter
    hierarchy -top miter
    setundef -undriven -zero
    read_verilog -sv $::env(MUTANT_RULE)
    hierarchy -top [file rootname [file tail $::env(MUTANT_RULE)]]
    yosys proc
    flatten
    setundef -undriven -expose
    opt_clean
}

# Clocks and start state
# Each clock is a free input and every flip-flop takes its data on a rising edge of its own
# clock, so the two domains step in any order and phase. Every register starts at zero.
clk2fflogic
setundef -zero -init

# Gates
opt
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
stat
write_aiger -zinit -map $::env(MUTANT_AIGER).map $::env(MUTANT_AIGER)
