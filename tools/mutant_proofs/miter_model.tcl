yosys -import
set here [file dirname [info script]]

# MITER
yosys read_slang --top $::env(MITER_TOP) {*}$::env(MITER_OPTIONS) {*}$::env(MITER_FILES)
yosys read_verilog -lib $here/product_cells.v
yosys prep -top $::env(MITER_TOP)
yosys flatten

# PRODUCTS
# Every product becomes one uninterpreted function of its operands, the same
# in both copies and in every bin. The proof then holds for any function in
# its place, multiplication included, and the solver never has to show that
# two separate multipliers agree, which it cannot do in useful time.
yosys techmap -map $here/product_map.v t:\$mul
yosys select -assert-none t:\$mul
yosys hierarchy -smtcheck -top $::env(MITER_TOP)

# FORMAL MODEL
# The passes of the formal flow with multiclock on. The clocks stay free
# inputs and the clock gates keep their latches.
yosys memory_nordff
yosys clk2fflogic
yosys opt_clean
yosys formalff -setundef -clk2ff -ff2anyinit -hierarchy
yosys chformal -live -fair -cover -remove
yosys opt_clean
yosys check
yosys setundef -undriven -anyseq
yosys opt -fast
yosys formalff -assume
yosys dffunmap
yosys stat
yosys write_smt2 -wires -tpl $here/product.tpl $::env(MODEL_FILE)
