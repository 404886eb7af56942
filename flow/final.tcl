set ::clock_tree_built 1
source flow/load.tcl

# FILL
# Every gap in the rows gets a filler, so that the wells and implants run unbroken.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# VIEWS
write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stage_dir/jtf.v
exec $::env(PYTHON_EXE) flow/stream_gds.py --def $stage_dir/jtf.def --out $stage_dir/jtf.gds \
  --tech $::env(KLAYOUT_TECH) --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(SRAM_LEF) \
  --gds {*}$::env(CELL_GDS) >@ stdout 2>@ stderr
