# Break one tile scan path
# Moves the D pin of the first scan flop onto scan_in[0], as a stitching
# fault would, and writes the result.

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm scan_in\[0\]] getNet]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm D]
    $pin disconnect
    $pin connect $net
    puts "moved [$inst getName]/D onto [$net getName]"
    break
  }
}
write_db $::env(FLOW_OUTPUT)
