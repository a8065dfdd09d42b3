# Synthesis with a paired reference

# Run the project's synthesis script unchanged, and have its synthesize call
# also write the word-level reference whose flip-flops carry the netlist's names
rename synthesize project_synthesize
proc synthesize {args} {
  project_synthesize {*}$args -words $::env(WORDS_FILE)
}

source [file join [file dirname [info script]] .. synth.tcl]
