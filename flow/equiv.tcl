# ============================================================================
# equiv.tcl : sequential equivalence of one unit before and after
# ============================================================================

yosys -import

set top   $::env(TOP)
set files $::env(FILES)
set gold  $::env(GOLD)
set gate  $::env(GATE)

# ----------------------------------------------------------------------------
# Both versions, flattened and stashed under their own names
# ----------------------------------------------------------------------------
foreach side {gold gate} {
    set dir [set $side]
    set sources {}
    foreach file $files { lappend sources $dir/[file tail $file] }
    read_slang {*}$sources --top $top
    yosys proc
    yosys flatten
    yosys rename $top $side
    yosys design -stash $side
}

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The asynchronous resets become synchronous, because the equivalence passes
# take only clocked registers. Both sides are changed alike.
yosys memory_map
yosys opt_clean
yosys async2sync

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 5
yosys equiv_induct -seq 5
yosys equiv_status -assert
