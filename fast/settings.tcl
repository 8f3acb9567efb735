# SETTINGS OF THE FASTER SPEED GRADE
# rbu_fast takes rbu_lp's settings, then overrides what the faster clock needs.
source [file join [file dirname [file normalize [info script]]] .. lp settings.tcl]
