yosys -import

# The flat synthesis maps the whole block in one ABC run, so its gates carry no unit name. Here
# flow/synth.tcl runs as it stands, except that each unit of the top stays a module through mapping,
# and the last flatten then names every cell after its unit. The units lose optimization across their
# boundaries, so the total differs a little from the flat synthesis.
set units {tap csr ingress buffer queue sched port_shaper egress mbist}
set keep_units [lmap unit $units {format {%s$*} $unit}]

set script [read [open flow/synth.tcl]]
set anchor "\nflatten\nopt -purge -keepdc\n"
if {[regexp -all $anchor $script] != 1} {
  error "flow/synth.tcl has no single flatten and opt step to keep the units before"
}
set script [string map [list $anchor "\nsetattr -mod -set keep_hierarchy 1 {*}\$keep_units$anchor"] $script]
eval $script

# Private names are kept, because they carry the unit ($flatten\u_sched.$abc$...).
write_verilog -noattr -noexpr -nohex -nodec -norename $out/units.v
