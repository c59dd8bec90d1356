# Picture of the top's worst setup paths at SS on a virtual display
# (xvfb-run): the cells and nets of the worst path to each of the worst
# endpoints are highlighted over the layout, supply straps hidden. With
# STAGE = 6_final the extracted parasitics are read; an earlier stage is
# timed on placement estimates.
source flow/bht_top/setup.tcl
set stage [from_env STAGE 6_final]
set paths [from_env PATHS 10]
load_top_stage $stage {SS}
set_level_layers
if {$stage eq "6_final"} {
    read_spef [level_dir $level]/6_final.spef
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $flow_sdc

# The highlights are made once the GUI runs, so they are collected first.
set highlights {}
set group 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set last ""
    foreach pin [$path pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [$inst parent] ne "NULL"} {
            set db_inst [sta::sta_to_db_inst $inst]
            lappend highlights [list gui::highlight_inst [$db_inst getName] [expr {$group % 8}]]
        }
        set net [$pin net]
        if {$net ne "NULL" && $net ne $last} {
            lappend highlights [list gui::highlight_net [[sta::sta_to_db_net $net] getName] [expr {$group % 8}]]
            set last $net
        }
    }
    incr group
}
utl::info FLW 1101 "$group worst setup paths highlighted"

set image [level_dir $level]/reports/${stage}_paths.png
file mkdir [file dirname $image]
gui::show [join [concat $highlights [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Nets/Signal" visible false} \
    {gui::set_display_controls "Nets/Clock" visible false} \
    {gui::set_display_controls "Instances/StdCells/*" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    gui::fit \
    [list save_image -width 2400 $image] \
    exit]] "\n"] false
