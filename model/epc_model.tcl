# Parakeet-EPC reference model

namespace eval ::epc {}
set ::epc::model_dir [file dirname [file normalize [info script]]]
foreach part {arith cordic jacobi node chain} {
    source [file join $::epc::model_dir $part.tcl]
}
unset part
