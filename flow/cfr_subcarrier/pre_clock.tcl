# SCAN OUTPUT BUFFERS
# The chains are stitched after the flow has buffered the ports, so each
# scan_out shares the net of its last flop's QN with that flop's functional
# loads. Each port gets a buffer of its own on a new net, placed at its pin, and
# the tree step's legalization finds it a row.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match scan_out* $name]} {
        continue
    }
    regexp {\[([0-9]+)\]} $name -> chain
    set net [$port getNet]
    set driven [odb::dbNet_create $block scan_out_buffered_$chain]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    $port disconnect
    $port connect $driven
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    set pin [$port getBBox]
    $buffer setLocation [expr {[$pin xMin] - [$buffer_master getWidth]}] [$pin yMin]
    $buffer setPlacementStatus PLACED
}
global_connect

# CLOCK WIRE ESTIMATE
# The platform's clock wire figure (51 ohm/um) is about 2.6 times that of M4
# and M5, on which the tree is routed, so the builder and the repair after it
# would see a slower tree than the routed one.
set_wire_rc -clock -layer M5
