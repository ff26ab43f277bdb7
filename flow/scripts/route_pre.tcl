# gated clock nets at default spacing
# The tree builder gives every clock net double spacing. After two router
# passes, 1,312 of the 5,585 violations on the layout of commit 16fc982 had
# the root net of a gated subtree as one of their sources, mostly spacing on
# M3 to M5 over the dependency matrix. Only the ungated trunk of core_clk
# keeps the rule; the gated subtrees are short and run among the registers.
set block [ord::get_db_block]
set cleared 0
set kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[string match *core_clk* [$net getName]]} {
    incr kept
    continue
  }
  $net setNonDefaultRule NULL
  incr cleared
}
puts "route: $cleared gated clock nets at default spacing, $kept trunk nets keep the clock rule"

# guides clear of the notch's edge (flow/scripts/notch_guides.tcl)
source [file join [file dirname [info script]] notch_guides.tcl]
notch_guides $block
notch_keep_out $block
