# WIRES AS TEXT
# A net's wire as the list of its decoder steps, with names in place of objects, so that a
# wire routed in one session can be built again, step for step, in another.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        set step [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        set step [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $::odb::dbWireDecoder_RULE {
        # A rule belongs to the path just begun.
        lset steps end end+1 [[[$decoder getRule] getNonDefaultRule] getName]
        continue
      } $::odb::dbWireDecoder_POINT {
        set step [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_TECH_VIA {
        set step [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_VIA {
        set step [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_RECT {
        set step [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        set step [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        set step [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_END_DECODE {
        break
      } default {
        error "wire of [[$wire getNet] getName]: decoder step $opcode is not handled"
      }
    lappend steps $step
  }
  rename $decoder {}
  return $steps
}

# Junctions are numbered anew as the wire is built, so branches are mapped to the new numbers.
proc build_wire {net steps} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        lassign $step kind layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[[block] findNonDefaultRule $rule_name] getLayerRule $layer]
        }
      }
      junction {
        lassign $step kind junction type rule_name
        if {$rule_name ne ""} {
          error "wire of [$net getName]: a branch with a rule is not handled"
        }
        $encoder newPath [dict get $junctions $junction] $type
      }
      point {
        lassign $step kind x y junction
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      tech_via {
        lassign $step kind name junction
        dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        lassign $step kind name junction
        dict set junctions $junction [$encoder addVia [[block] findVia $name]]
      }
      rect {
        lassign $step kind x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        lassign $step kind inst_name mterm_name
        $encoder addITerm [[[block] findInst $inst_name] findITerm $mterm_name]
      }
      bterm {
        $encoder addBTerm [[block] findBTerm [lindex $step 1]]
      }
    }
  }
  $encoder end
  rename $encoder {}
}
