# Elaboration kept in hierarchy, for synthesis unit by unit
yosys -import

set top $::env(TOP)
set rtl $::env(RTL)

# read the vendor cells, then the PLL wrappers, whose primitive parameters read_slang drops
set pll [lsearch -all -inline -glob $rtl *kb_pll_*]
set rest [lsearch -all -inline -not -glob $rtl *kb_pll_*]
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
if {[llength $pll]} {
  read_verilog -sv {*}$pll
}
read_slang --keep-hierarchy --top $top {*}$rest
hierarchy -check -top $top
write_rtlil $::env(OUT)
