yosys -import

set build $env(SYNTH_BUILD)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
set sources {}
set handle [open $env(SYNTH_FILES)]
foreach line [split [read $handle] "\n"] {
  if {$line ne ""} {
    lappend sources $env(SYNTH_ROOT)/$line
  }
}
close $handle

read_slang -v $cells {*}$sources --top ussuri_bf_top
synth_ecp5 -top ussuri_bf_top -nowidelut -run :map_luts

# The converter training engines are mapped by an ABC run of their own. ABC
# relaxes every path towards the deepest one of its run, which in the image is
# ten LUT levels of array clock logic, and so took the engines' state decode
# from five to nine levels in the 150 MHz capture domain.
select -set training w:converter_path*.port.training.* %ci1 t:TRELLIS_FF %i
submod -hidden -name converter_training @training %ci1 %ci*:-TRELLIS_FF,DP16KD,TRELLIS_IO,IDDRX2F,DELAYF,CLKDIVF,ECLKSYNCB
synth_ecp5 -top ussuri_bf_top -nowidelut -run map_luts:check
yosys rename -hide converter_training/t:*
flatten

# Flattening puts the instance name in front of the engines' own names, which
# are already whole hierarchical names. A name left with the prefix is an alias
# of a net that keeps its own name, and is hidden for autoname.
tee -q -o $build/names.txt select -list ussuri_bf_top/*
set existing {}
set handle [open $build/names.txt]
foreach line [split [read $handle] "\n"] {
  dict set existing [string range $line [string length ussuri_bf_top/] end] 1
}
close $handle
yosys cd ussuri_bf_top
set prefix converter_training.
dict for {name _} $existing {
  if {[string first $prefix $name] == 0} {
    set plain [string range $name [string length $prefix] end]
    if {![dict exists $existing $plain]} {
      yosys rename $name $plain
    }
  }
}
yosys cd ..
yosys rename -hide ussuri_bf_top/converter_training.*

synth_ecp5 -top ussuri_bf_top -nowidelut -run check:
tee -q -o $build/synth_stat.txt stat
write_json $build/ussuri_bf.json
write_verilog -noattr $build/ussuri_bf_netlist.v
