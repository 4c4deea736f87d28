set build_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
source flow/platform.tcl

# LIBRARIES
# The first library sets the units, so the cells come before the macros, whose views are in ns.
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use_cells
set_thread_count 4

# UNITS
# Every module stays a group of its own while logic is still optimised across the borders, and the
# netlist is written flat with each cell's name led by its unit's instance path (u_unpacker._12_),
# so that the layout can show where each unit's cells stand.
set_keep_hierarchy -all -across

# REGISTERS
# Registers keep their names and polarity, so the checks that pair them with the RTL can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top bafa_rld {*}$sources
link_design

# The clock gates are instantiated on purpose, so none is dissolved even where its enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# The revision field's tie cells, the unused ones too, and their nets stay as drawn, so that a
# metal-only change can move each bit from one tie to the other.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*" *]
set_dont_touch [get_nets u_tap/revision*]

# The BIST select keeps its name, since the mode constraints hold it by case analysis.
set_dont_touch [get_nets bist_active]

use_flow_grade
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize
write_netlist -flat -paths $build_dir/bafa_rld.v

# REPORTS
report_results > $build_dir/results.rpt
report_cell_usage > $build_dir/cell_usage.rpt
report_design_area > $build_dir/area.rpt
report_checks -path_count 20 > $build_dir/paths.rpt
