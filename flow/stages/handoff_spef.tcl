# Hand-off parasitics of a routed block, extracted as sign-off extracts them

set ::env(DEF) build/$::env(BLOCK)/final.def
set ::env(SPEF) $::env(HANDOFF)/$::env(BLOCK)/$::env(BLOCK).spef
set ::env(VIEWS) $::env(HANDOFF)
source flow/stages/extract.tcl
puts "handoff: wrote $::env(SPEF)"
