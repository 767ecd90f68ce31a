source flow/platform.tcl
source flow/macro_views.tcl
set level $::env(LEVEL)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef [macro_views $level lef] { read_lef $lef }
read_def build/$level/10_finish.def

save_image -width 1600 build/$level/${level}_routed.png
