read_rtlil sequence.il
read_slang unrolled.v
read_verilog -sv -formal unwrap_link.sv
hierarchy -top unwrap_link
proc
flatten

select -assert-none t:$assume
async2sync
dffunmap
opt_clean

# Multipliers go through booth before the generic map. The generic map drops the constant
# partial products of the unrolled copy but not those of the registers, and the two copies then
# no longer fold into one structure when the frames are unrolled.
booth
techmap
opt_clean
setundef -undriven -anyseq
aigmap
opt_clean
write_aiger -zinit -ywmap link.ywmap link.aig
