# Deliberate test bug: the partition's placed database loses the VDD
# connection of the scan_out[0] buffer.
set odb_file build/rhe_partition/results/asap7/rhe_partition/base/3_3_place_gp.odb
read_db $odb_file
[[[ord::get_db_block] findInst scan_out0_buffer] findITerm VDD] disconnect
write_db $odb_file
