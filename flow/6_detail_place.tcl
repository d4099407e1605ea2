# Port buffers, design repair and detailed placement

source flow/setup.tcl
read_stage 5_scan_stitch
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Buffer the resets, which buffer_ports leaves out
# Every load moves behind the buffer, the synchronizers' clear pins too, and
# the buffer is kept from later repairs, which took it out again as a
# buffer that gains no time.
foreach port {rst_n ring_rst_n} {
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name ${port}_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
    puts "buffered $port ahead of [llength $loads] pins"
}

# Repair slew, load and fanout
# Ports under case analysis are buffered too, so that scan_en and test_mode
# get a buffer tree to their thousands of scan and clock-gate pins.
repair_design -case_ports

# Legalize
detailed_placement
check_placement -verbose

write_stage 6_detail_place
