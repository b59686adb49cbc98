source flow/setup.tcl

set views $::env(VIEWS)
set step $::env(STEP)

proc read_netlist {corner} {
  global libs tech_lef cell_lef io_lef bondpad_lef sram_lef views design
  foreach lef [list $tech_lef $cell_lef $io_lef $bondpad_lef $sram_lef] {
    read_lef $lef
  }
  foreach lib $libs($corner) {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  puts "views-check ports [llength $ports] [join $ports]"
  puts "views-check instances [llength [get_cells *]]"
}

# The markers bound the read-back, so that the driver judges only the
# messages of the view under test and not those of the kit's files.
switch $step {
  lef {
    read_lef $tech_lef
    puts "views-check begin"
    read_lef $views/$design.lef
    puts "views-check end"
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      puts "views-check error no macro $design in the LEF"
      exit 1
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set signals [lsort [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}]]
    puts "views-check macro [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
    puts "views-check obstructions [llength [$master getObstructions]]"
    puts "views-check pins [llength $pins] [join $pins]"
    puts "views-check signals [llength $signals] [join $signals]"
  }
  liberty {
    puts "views-check begin"
    read_liberty $::env(FILE)
    puts "views-check end"
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} {
      puts "views-check error [llength $cells] cells named $design in the library"
      exit 1
    }
    set pins [lsort [lmap pin [get_lib_pins */$design/*] {get_property $pin name}]]
    puts "views-check library [get_name [get_property $cells library]]"
    puts "views-check pins [llength $pins] [join $pins]"
  }
  spef {
    read_netlist $::env(CORNER)
    puts "views-check begin"
    read_spef $::env(FILE)
    puts "views-check end"
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    puts $report

    # A driver pin without a net, such as a dummy clock load's output, has
    # nothing to annotate. A port's net joins the bond pad to its pad cell by
    # abutment and has no wire to extract, so it is counted apart, and so is
    # a net that drives no pin (the unused prefix nets that synthesis keeps).
    set unannotated {}
    set port_nets {}
    set unloaded {}
    set unconnected 0
    set listing 0
    foreach line [split $report "\n"] {
      if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set listing 1
      } elseif {[regexp {^Found} $line]} {
        set listing 0
      } elseif {$listing && [string trim $line] ne ""} {
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          set net [get_nets -quiet $name]
        } else {
          set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq "" || $net eq "NULL"} {
          incr unconnected
        } elseif {[get_ports -quiet [get_full_name $net]] ne ""} {
          lappend port_nets "$name"
        } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
          lappend unloaded "$name"
        } else {
          lappend unannotated "$name"
        }
      }
    }
    puts "views-check unconnected $unconnected"
    puts "views-check unannotated [llength $unannotated] [join $unannotated]"
    puts "views-check port_nets [llength $port_nets] [join $port_nets]"
    puts "views-check unloaded [llength $unloaded] [join $unloaded]"
  }
  sdc {
    read_netlist slow
    puts "views-check begin"
    read_sdc $::env(FILE)
    puts "views-check end"
    puts "views-check clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]]]"
  }
  default {
    puts "views-check error unknown step $step"
    exit 1
  }
}
