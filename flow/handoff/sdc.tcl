# Mode constraints as closed

source [file join [file dirname [info script]] setup.tcl]
set out $::env(HANDOFF_SDC_OUT)
file mkdir [file dirname $out]

# Write the mode with its port budgets resolved against the built tree
write_sdc -digits 4 $out
puts "handoff: wrote $out"
