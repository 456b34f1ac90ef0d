# Layout picture of a placed or routed level

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach view $macro_lef { read_lef $view }
read_def $::env(PICTURE_DEF)

# Supply wires hide the cells, so the picture leaves them out.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
