# HOLDING REGISTER LOADS
# The values that go with a commit or catalog request must load from flops of
# the fabric domain alone. The synchronized fabric reset asserts between clock
# edges, so it must not reach their enables or data without passing a flop.
read_slang rtl/rhe_pkg.sv rtl/rhe_ahb_slave.sv --top rhe_ahb_slave
proc
opt_clean

select -set held w:held_* w:catalog_held_* %ci1 c:* %i
select -assert-count 7 @held

select -set cone @held %ci*:-$dff,$dffe,$sdff,$sdffe,$sdffce,$adff,$aldff[Q]
select -assert-none @cone w:rst_n %i
