# ===========================================================================
# clock.tcl              release 1.3 tile: release 1.1's clock tree again
# ===========================================================================
# The tile keeps release 1.1's clock tree: its buffers with their cells and
# places, its clock gates' cells, every clock net with the same pins and
# the root nets' non-default rule,
# from the table of release 1.1's routed DEF (RELEASE_CLOCK_TREE, written
# by scripts/release_clock_tree.py). The registers and clock gates stand at
# release 1.1's places (setup.tcl, global placement), so the tree's latency
# and the clock arrival at the port registers follow release 1.1's. On the
# trials of release 1.3, the tree builder with release 1.1's settings gave
# a tree about 24 ps later at SS over the same places, with twice the
# buffers behind the clock gates. The legaliser places the buffers after
# the repairs of the stage.

set block [ord::get_db_block]
set db    [ord::get_db]

# Instances of the level by their names without escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set in [open $::env(RELEASE_CLOCK_TREE)]
set buffers 0
set gates 0
set nets 0
set pins 0
set old_nets {}
set rule_widths [dict create]
set rule_spacings [dict create]
set ndr_nets {}
while {[gets $in line] >= 0} {
  if {[string match #* $line]} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    inst {
      lassign $fields - name master_name x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no cell $master_name" }
      if {[string match clkbuf* $name]} {
        if {[dict exists $by_name $name]} { error "$name stands in the level already" }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set by_name $name $inst
        incr buffers
      } else {
        if {![dict exists $by_name $name]} { error "no clock gate $name in the level" }
        set inst [dict get $by_name $name]
        if {[[$inst getMaster] getName] ne $master_name} { $inst swapMaster $master }
        incr gates
      }
    }
    net {
      set name [lindex $fields 1]
      if {$name eq "clk"} {
        set net [$block findNet clk]
        if {$net eq "NULL"} { error "no net clk" }
      } else {
        # new names, so that no clock net takes over a signal net of the
        # same name in this netlist
        set net [odb::dbNet_create $block "clock_tree_$name"]
        if {$net eq "NULL"} { error "no net can take the name clock_tree_$name" }
      }
      $net setSigType CLOCK
      incr nets
      foreach connection [lrange $fields 2 end] {
        set cut [string last / $connection]
        set owner [string range $connection 0 [expr {$cut - 1}]]
        set pin_name [string range $connection [expr {$cut + 1}] end]
        if {$owner eq "PIN"} continue
        if {![dict exists $by_name $owner]} { error "no instance $owner for clock net $name" }
        set iterm [[dict get $by_name $owner] findITerm $pin_name]
        if {$iterm eq "NULL"} { error "no pin $pin_name on $owner" }
        set old [$iterm getNet]
        if {$old ne "NULL" && $old ne $net} { dict set old_nets [$old getName] $old }
        # kept cells (the port registers) take their clock net all the same
        set owner_inst [dict get $by_name $owner]
        set kept [$owner_inst isDoNotTouch]
        if {$kept} { $owner_inst setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $net
        if {$kept} { $owner_inst setDoNotTouch 1 }
        incr pins
      }
    }
    rule {
      lassign $fields - rule layer width spacing
      if {[string match M* $layer]} {
        dict lappend rule_widths $rule $layer [expr {$width / 1000.0}]
        dict lappend rule_spacings $rule $layer [expr {$spacing / 1000.0}]
      }
    }
    ndr {
      lassign $fields - name rule
      lappend ndr_nets [expr {$name eq "clk" ? "clk" : "clock_tree_$name"}] $rule
    }
    default { error "$::env(RELEASE_CLOCK_TREE): cannot read: $line" }
  }
}
close $in

# The nets that the clock pins left must be empty now
set removed 0
dict for {name net} $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  } else {
    # a net that keeps pins is a clock net of this netlist still in use
    set left [llength [$net getITerms]]
    puts "clock net $name keeps $left pins"
  }
}
# The root nets take release 1.1's non-default rule (wider and further
# apart), as its tree builder gave them
dict for {rule widths} $rule_widths {
  create_ndr -name $rule -width $widths -spacing [dict get $rule_spacings $rule]
}
foreach {name rule} $ndr_nets {
  assign_ndr -ndr $rule -net $name
}
puts "clock nets given a non-default rule: [expr {[llength $ndr_nets] / 2}]"
global_connect
puts "release 1.1's clock tree: $buffers buffers, $gates clock gates, $nets nets, $pins pins connected, $removed nets emptied and removed"
set_propagated_clock [all_clocks]
