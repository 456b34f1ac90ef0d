# Structural netlist of one placed level, from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach view $::env(NETLIST_LEFS) { read_lef $view }

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
