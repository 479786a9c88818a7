# Miter of the frozen RTL against a mutated copy, as AIGER for the sequential proof (yosys -c)

yosys -import
package require json

set channel [open design.json]
set files [dict get [json::json2dict [read $channel]] files]
close $channel

# One side of the miter
# Every instance of the top but the kept ones is cut out. Its inputs become outputs of the top
# and its outputs free inputs, and both sides share them by name, so a pass holds whatever the
# rest of the block does.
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
miter -equiv -flatten gold gate miter
hierarchy -top miter

# Start state
# Every register starts at zero on both sides, as in sign-off's own proof. The reset
# synchronizers then hold the core reset for two edges in the functional mode.
async2sync
setundef -undriven -zero
setundef -zero -init

# Gates
opt
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
stat
write_aiger -zinit $::env(MUTANT_AIGER)
