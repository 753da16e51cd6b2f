# Top elaboration fixes

# Slice black box parameters
# The front end hands every black-box slice the constants of the slice's body as
# parameters, which the timing tools cannot read. The slice takes no parameter, so they
# are removed.
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter (?:signed )?\\(\S+)} [tee -q -s result.string dump nlc/t:nlc_slice]] {
    lappend names $name
}
set options {}
foreach name [lsort -unique $names] {
    lappend options -unset $name
}
if {[llength $options]} {
    setparam {*}$options nlc/t:nlc_slice
}

# Port state register
# The port's next state also sets cfg_in_ready, so Yosys's FSM extraction would build a
# one-hot state register and keep the binary one beside it as two unnamed flops. The state
# is therefore kept out of extraction, in its RTL encoding.
select -assert-count 1 nlc_cfg_port*/w:state
setattr -set fsm_encoding {"none"} nlc_cfg_port*/w:state
