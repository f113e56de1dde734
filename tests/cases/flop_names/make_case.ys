# Generator of the bad case's files (run in this folder with 'yosys -s make_case.ys'):
# registers.json as flow/synth.tcl writes it, widened.v from Yosys's stock
# synth (memory_share widens) and by_entry.v with 'memory -nomap -nowiden'.
read_slang --top bad t.sv
hierarchy -top bad
design -save elaborated
memory_collect
select -set registers t:$*ff t:$*dff* t:$*dlatch* t:$mem t:$mem_v2 t:$buf
delete bad/t:* @registers %d
write_json registers.json
design -load elaborated
synth -top bad -flatten -noabc
splitnets
rename -wire t:*DFF*
write_verilog -noattr -noexpr widened.v
design -load elaborated
synth -top bad -flatten -noabc -run :coarse
proc
opt_expr
opt_clean
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean
synth -top bad -flatten -noabc -run fine:
splitnets
rename -wire t:*DFF*
write_verilog -noattr -noexpr by_entry.v
