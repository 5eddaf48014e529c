# ---------------------------------------------------------------------------
# eco_apply.tcl : spare-cell patch list onto the loaded block
# ---------------------------------------------------------------------------
# The caller loads the block, sets ECO_PATCH to one or more patch lists,
# applied in that order, and afterwards destroys the wires of
# eco_touched_nets and routes them again.

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "eco: no block is loaded"
}

# ----- names ----------------------------------------------------------------
# The database keeps escapes in hierarchical names; the patch list has none
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}

# ----- spare kinds ----------------------------------------------------------
# A spare kind is any master of a spare_* instance other than its tie cell
set spare_kinds {}
dict for {name inst} $instances {
  set master [$inst getMaster]
  if {[string match spare_* $name] && ![string match TIE* [$master getName]]} {
    dict set spare_kinds [$master getName] 1
  }
}
if {[dict size $spare_kinds] == 0} {
  error "eco: the block has no spare cells"
}

# ----- read and check every row before any edit -----------------------------
proc eco_refuse {line message} {
  error "eco: REFUSED $::patch_file line $line: $message"
}

proc eco_iterm {line inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_refuse $line "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_spare {line name} {
  if {![dict exists $::instances $name]} {
    eco_refuse $line "unknown instance $name"
  }
  set inst [dict get $::instances $name]
  if {![string match spare_* $name]} {
    eco_refuse $line "$name is not a spare cell"
  }
  if {![dict exists $::spare_kinds [[$inst getMaster] getName]]} {
    eco_refuse $line "$name is a [[$inst getMaster] getName], not a spare kind"
  }
  return $inst
}

proc eco_net {line name} {
  if {[dict exists $::nets $name]} {
    return $name
  }
  if {[lsearch -exact $::created $name] >= 0} {
    return $name
  }
  eco_refuse $line "unknown net $name"
}

set created {}
set edits {}
foreach patch_file $::env(ECO_PATCH) {
  set number 0
  set channel [open $patch_file]
  foreach text [split [read $channel] \n] {
    incr number
    if {[string trim $text] eq "" || [string index $text 0] eq "#"} {
      continue
    }
    set fields [split $text \t]
    set action [lindex $fields 0]
    switch -- $action {
      new_net {
        lassign $fields - name
        if {[dict exists $nets $name] || [lsearch -exact $created $name] >= 0} {
          eco_refuse $number "net $name exists already"
        }
        lappend created $name
        lappend edits [list new_net $name]
      }
      untie {
        lassign $fields - name pin tie
        set inst [eco_spare $number $name]
        set iterm [eco_iterm $number $inst $pin]
        set current [$iterm getNet]
        if {$current eq "NULL" || [string map {\\ {}} [$current getName]] ne $tie} {
          eco_refuse $number "$name/$pin is not on $tie"
        }
        lappend edits [list untie $iterm $tie]
      }
      connect {
        lassign $fields - name kind pin net
        set inst [eco_spare $number $name]
        if {[[$inst getMaster] getName] ne $kind} {
          eco_refuse $number "$name is a [[$inst getMaster] getName], not a $kind (no cell is resized)"
        }
        set iterm [eco_iterm $number $inst $pin]
        lappend edits [list connect $iterm [eco_net $number $net]]
      }
      rewire {
        lassign $fields - name pin old new
        if {![dict exists $instances $name]} {
          eco_refuse $number "unknown instance $name"
        }
        set iterm [eco_iterm $number [dict get $instances $name] $pin]
        set current [$iterm getNet]
        if {$current eq "NULL" || [string map {\\ {}} [$current getName]] ne $old} {
          eco_refuse $number "$name/$pin is not on $old"
        }
        lappend edits [list rewire $iterm $old [eco_net $number $new]]
      }
      default {
        eco_refuse $number "action $action would change a cell, not a wire"
      }
    }
  }
  close $channel
}

# ----- apply ----------------------------------------------------------------
# Spares and their tie nets are dont_touch: lifted for the edit, then set again
set held {}
foreach edit $edits {
  if {[lindex $edit 0] eq "new_net"} {
    continue
  }
  set iterm [lindex $edit 1]
  foreach object [list [$iterm getInst] [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

set touched {}
foreach edit $edits {
  switch -- [lindex $edit 0] {
    new_net {
      set name [lindex $edit 1]
      dict set nets $name [odb::dbNet_create $block $name]
    }
    untie {
      lassign $edit - iterm tie
      $iterm disconnect
      dict set touched $tie 1
    }
    connect {
      lassign $edit - iterm name
      set current [$iterm getNet]
      if {$current ne "NULL"} {
        error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on [$current getName]"
      }
      $iterm connect [dict get $nets $name]
      dict set touched $name 1
    }
    rewire {
      lassign $edit - iterm old name
      $iterm disconnect
      $iterm connect [dict get $nets $name]
      dict set touched $old 1
      dict set touched $name 1
    }
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# ----- touched nets ---------------------------------------------------------
set eco_touched_nets {}
foreach name [lsort [dict keys $touched]] {
  lappend eco_touched_nets [dict get $nets $name]
  puts "eco: touched net $name"
}
puts "eco: [llength $edits] edits, [llength $created] new nets, [llength $eco_touched_nets] touched nets"
