# SETTINGS OF THE BASE REVISION
# rbu_a0 takes rbu_lp's settings, then adds those of its spare cells.
source [file join [file dirname [file normalize [info script]]] .. lp settings.tcl]
