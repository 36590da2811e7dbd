# ============================================================================
# eco_route.tcl : placement and routing of ECO cells on a routed database
# ============================================================================
# Master and place of one instance, and the net on each of its pins
proc eco_instance_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] $pins]
}

# An edit goes between eco_route_begin and eco_route_finish
proc eco_route_begin {} {
    set ::eco_route_states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_route_states [$inst getName] [eco_instance_state $inst]
    }
    global_route -start_incremental
    set ::eco_route_start [clock seconds]
}

# Signal nets of a list of names, without the supplies
proc eco_signal_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets named by DRT-1231 (a pin without an access point) in a router log
proc eco_pins_without_access {log_file} {
    set handle [open $log_file]
    set log [read $handle]
    close $handle
    set block [ord::get_db_block]
    set names {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\].*Pin (\S+) does not have access point} $log] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            set bterm [$block findBTerm $pin]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend names [[$bterm getNet] getName]
            }
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
        }
    }
    return [lsort -unique $names]
}

# Places the changed cells, routes their nets and returns the figures as a
# dict. Instances named in extra are treated as changed as well.
proc eco_route_finish {out {extra {}}} {
    set block [ord::get_db_block]
    file mkdir $out

    # ------------------------------------------------------------------------
    # Changed instances and touched nets
    # ------------------------------------------------------------------------
    # A cell that was added, resized or moved is placed again, and every net on
    # it is touched. A cell that was only reconnected stays where it is, and
    # only the nets that its changed pins left or joined are touched.
    set changed [dict create]
    set reconnected 0
    set names {}
    set current [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set current $name 1
        set state [eco_instance_state $inst]
        if {![dict exists $::eco_route_states $name]} {
            dict set changed $name $inst
            lappend names {*}[dict values [lindex $state 1]]
            continue
        }
        set before [dict get $::eco_route_states $name]
        if {[lindex $before 0] ne [lindex $state 0] || $name in $extra} {
            dict set changed $name $inst
            lappend names {*}[dict values [lindex $before 1]] {*}[dict values [lindex $state 1]]
            continue
        }
        if {[lindex $before 1] ne [lindex $state 1]} {
            incr reconnected
            set old_pins [lindex $before 1]
            set new_pins [lindex $state 1]
            foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
                set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
                set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
                if {$old_net ne $new_net} {
                    lappend names $old_net $new_net
                }
            }
        }
    }
    foreach name [dict keys $::eco_route_states] {
        if {![dict exists $current $name]} {
            lappend names {*}[dict values [lindex [dict get $::eco_route_states $name] 1]]
        }
    }
    set summary [dict create changed_cells [dict size $changed] reconnected_cells $reconnected]
    if {![llength $names]} {
        global_route -end_incremental -allow_congestion
        write_db $out/eco_routed.odb
        return [dict merge $summary [list rerouted_nets 0 released_nets 0 unrouted_nets 0 drc_violations 0 \
            route_seconds 0 eco_seconds 0 database $out/eco_routed.odb]]
    }

    # ------------------------------------------------------------------------
    # Legalization of the changed cells alone
    # ------------------------------------------------------------------------
    # Every other cell is locked, so that the placer fits the changed ones into
    # free sites and moves nothing that is routed
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "eco_route: detailed_placement failed: $message"
    }
    check_placement -verbose

    set moved 0
    foreach inst $locked {
        if {[lindex [eco_instance_state $inst] 0] ne [lindex [dict get $::eco_route_states [$inst getName]] 0]} {
            incr moved
        }
    }
    if {$moved} {
        error "eco_route: $moved locked cells moved"
    }

    # ------------------------------------------------------------------------
    # Wires of the touched nets
    # ------------------------------------------------------------------------
    set touched [eco_signal_nets $names]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco_route: [dict size $changed] cells placed, $reconnected reconnected, [llength $touched] nets to route again"

    tee -file $out/eco_global_route.txt {global_route -end_incremental -allow_congestion -verbose}

    # ------------------------------------------------------------------------
    # Detailed route in a session of its own
    # ------------------------------------------------------------------------
    # The router gets the database without the timing data, which would add
    # some 3 GB to its peak
    set handle [open $out/eco_nets.txt w]
    foreach net $touched {
        puts $handle [$net getName]
    }
    close $handle
    write_db $out/eco_placed.odb

    # The router misses corner spacing against held metal (sign-off run s7),
    # so a session of its own checks the rules round the routed nets with
    # every wire as it is. The next round leaves the nets beside each marker
    # free, as ordinary routed nets that the router checks and may move.
    set start [clock seconds]
    file delete $out/eco_free.txt
    set input $out/eco_placed.odb
    set failed_rounds 0
    for {set round 1} {1} {incr round} {
        set failed [catch {exec env ECO_ROUTE_DIR=$out ECO_ROUTE_INPUT=$input openroad -threads $::route_threads \
            -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr} message]
        if {$failed && $round == 1} {
            error "eco_route: $message"
        }
        # A held net routed again from its stored guides can stop the router
        # with DRT-0218 (a guide not connected to the design, seen on the ECO
        # revision), so the round is tried once more with only the touched
        # nets of the markers routed again
        if {$failed} {
            puts "eco_route: round $round failed, tried again with the touched nets of its markers alone"
            set failed [catch {exec env ECO_ROUTE_DIR=$out ECO_ROUTE_INPUT=$input ECO_ROUTE_TOUCHED_ONLY=1 \
                openroad -threads $::route_threads -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr} message]
        }
        if {$failed} {
            puts "eco_route: round $round failed, the route of round [expr {$round - 1}] stays: $message"
            file copy -force $input $out/eco_routed.odb
            file copy -force $out/eco_route_figures_[expr {$round - 1}].txt $out/eco_route_figures.txt
            incr failed_rounds
            break
        }
        file copy -force $out/eco_route_figures.txt $out/eco_route_figures_$round.txt
        exec env ECO_CHECK_DIR=$out openroad -threads $::route_threads -no_init -exit flow/eco_route.tcl \
            >@ stdout 2>@ stderr
        set handle [open $out/eco_check.txt]
        set check [split [string trim [read $handle]] \n]
        close $handle
        puts "eco_route: round $round, [llength $check] markers after the route"
        if {![llength $check] || $round >= $::eco_route_rounds} {
            break
        }
        set handle [open $out/eco_free.txt a]
        puts $handle [join $check \n]
        close $handle
        file rename -force $out/eco_routed.odb $out/eco_round_$round.odb
        set input $out/eco_round_$round.odb
    }
    set route_seconds [expr {[clock seconds] - $start}]

    set handle [open $out/eco_route_figures.txt]
    set summary [dict merge $summary [read $handle]]
    close $handle
    dict set summary route_rounds    $round
    dict set summary failed_rounds   $failed_rounds
    dict set summary checked_markers [llength $check]
    dict set summary route_seconds $route_seconds
    dict set summary eco_seconds   [expr {[clock seconds] - $::eco_route_start}]
    dict for {key value} $summary {
        puts [format "eco_route: %-18s %d" $key $value]
    }
    dict set summary database $out/eco_routed.odb
    return $summary
}

proc eco_restore_guides {net entries} {
    foreach entry $entries {
        lassign $entry layer via_layer box congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
}

# The router writes one violation per marker, each opening with its rule.
# With no marker it may write no file.
proc eco_marker_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# One iterator serves every net: deleting these objects from Tcl freed them
# twice
proc eco_path_iterator {} {
    if {![info exists ::eco_path_itr]} {
        set ::eco_path_itr   [odb::dbWirePathItr]
        set ::eco_path       [odb::dbWirePath]
        set ::eco_path_shape [odb::dbWirePathShape]
    }
}

proc eco_special_copy {net} {
    eco_path_iterator
    set paths  $::eco_path_itr
    set path   $::eco_path
    set pshape $::eco_path_shape
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            incr count
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y STRIPE
                continue
            }
            set x1 [$shape xMin]
            set x2 [$shape xMax]
            if {($x2 - $x1) % 2 && ([$shape yMax] - [$shape yMin]) % 2} {
                incr x2
            }
            odb::dbSBox_create $swire [$shape getTechLayer] $x1 [$shape yMin] $x2 [$shape yMax] STRIPE
        }
    }
    return $count
}

# Whether a shape of a net's wire lies in one of the tiles, a dict keyed by
# column,row with tiles of the given size
proc eco_wire_in_tiles {net tiles tile} {
    eco_path_iterator
    set paths  $::eco_path_itr
    set path   $::eco_path
    set pshape $::eco_path_shape
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            for {set row [expr {[$shape yMin] / $tile}]} {$row <= [$shape yMax] / $tile} {incr row} {
                for {set column [expr {[$shape xMin] / $tile}]} {$column <= [$shape xMax] / $tile} {incr column} {
                    if {[dict exists $tiles $column,$row]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# Removes the special wires that eco_special_copy made
proc eco_special_clear {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# Routes the touched nets of $dir/eco_placed.odb into $dir/eco_routed.odb
proc eco_route_session {dir} {
    uplevel #0 source flow/settings.tcl
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_db $::env(ECO_ROUTE_INPUT)
    set block [ord::get_db_block]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers

    set handle [open $dir/eco_nets.txt]
    set touched [dict create]
    foreach name [split [string trim [read $handle]] \n] {
        dict set touched $name 1
    }
    close $handle

    # Every other routed net is held as a special net for the route. The
    # router reads a special net's special wires as fixed metal and never rips
    # them up, so it neither sweeps the whole die nor copies its wiring into
    # every work unit (on run f2's database that sweep passed 13.8 GB within a
    # tenth of its first pass). It reads no ordinary wire of a special net, so
    # each held net's shapes are copied into a special wire for the route;
    # held as special nets with their ordinary wires alone, they were not seen
    # at all, and the routed nets crossed them (11 shorts in sign-off run s5's
    # GDS, none marked by the router). The router deletes the ordinary wires
    # when it writes its result, so each held net also keeps a detached copy
    # of its wire, attached again after.
    #
    # After an earlier round's rule check, the nets of each marker lose their
    # wires and are routed again, and a net with metal in the 2 um tiles
    # within 2 um of the marker stays an ordinary routed net. The router
    # checks corner spacing only between ordinary nets, and not between two
    # wires that it keeps as they are.
    set units [$block getDbUnitsPerMicron]
    set tile  [expr {2 * $units}]
    set tiles [dict create]
    # ECO_ROUTE_FREE_MARGIN sets the tiles round a marker whose nets are left
    # free, one by default
    set margin 1
    if {[info exists ::env(ECO_ROUTE_FREE_MARGIN)]} {
        set margin $::env(ECO_ROUTE_FREE_MARGIN)
    }
    if {[file exists $dir/eco_free.txt]} {
        set handle [open $dir/eco_free.txt]
        foreach marker [split [string trim [read $handle]] \n] {
            lassign $marker x1 y1 x2 y2 names
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                if {[info exists ::env(ECO_ROUTE_TOUCHED_ONLY)] && ![dict exists $touched $name]} {
                    continue
                }
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                dict set touched $name 1
            }
            for {set row [expr {($y1 - $margin * $tile) / $tile}]} {$row <= ($y2 + $margin * $tile) / $tile} {incr row} {
                for {set column [expr {($x1 - $margin * $tile) / $tile}]} {$column <= ($x2 + $margin * $tile) / $tile} \
                        {incr column} {
                    dict set tiles $column,$row 1
                }
            }
        }
        close $handle
    }
    set held [dict create]
    set held_shapes 0
    set beside 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
            if {[dict size $tiles] && [eco_wire_in_tiles $net $tiles $tile]} {
                incr beside
                continue
            }
            set copy [odb::dbWire_create $block]
            $copy append [$net getWire]
            incr held_shapes [eco_special_copy $net]
            $net setSpecial
            dict set held $net $copy
        }
    }
    puts "eco_route: [dict size $held] nets held with $held_shapes shapes, [dict size $touched] to route,\
        $beside beside the markers left free"

    # The guides of a special net stop the router (DRT-0218, a guide not
    # connected to the design), so the held nets give theirs up for the route
    set guides [dict create]
    foreach net [dict keys $held] {
        foreach guide [$net getGuides] {
            dict lappend guides $net [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
    }

    # The database keeps the access points of the first route, and a new cell
    # has none. The router writes such a mixed set back with a crash (in
    # dbITerm::setAccessPoint), so it computes every cell's access anew.
    set masters [dict create]
    set slots 0
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $slots} {incr slot} {
                    $mpin clearPinAccess $slot
                }
            }
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    # The router stops with DRT-1231 where a pin next to the new cells has no
    # access point left. The held nets named there are released with their
    # wires removed, and the route starts again. Each attempt stops after a
    # few passes, because markers against held metal never clear and the
    # router's later passes over them took 7 minutes each on the ECO
    # revision. Releasing the held nets of such markers the same way stopped
    # the next attempt with DRT-0218 (a guide not connected to the design), so
    # the rounds of the rule check below deal with them.
    set released 0
    set attempts 3
    set iterations [expr {min($::route_iterations, $::eco_route_iterations)}]
    for {set attempt 1} {1} {incr attempt} {
        set log_file $dir/eco_detailed_route_$attempt.txt
        file delete $dir/eco_drc.rpt
        set failed [catch {tee -file $log_file [list detailed_route \
            -droute_end_iter $iterations \
            -output_drc      $dir/eco_drc.rpt \
            -verbose         1]} message]
        if {!$failed} {
            break
        }
        set names [eco_pins_without_access $log_file]
        set reason DRT-1231
        set blocked {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [dict exists $held $net]} {
                lappend blocked $net
            }
        }
        if {![llength $blocked] || $attempt >= $attempts} {
            error "eco_route: detailed_route failed: $message"
        }
        foreach net $blocked {
            eco_special_clear $net
            $net clearSpecial
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbWire_destroy [dict get $held $net]
            dict unset held $net
            eco_restore_guides $net [dict get $guides $net]
            dict unset guides $net
        }
        incr released [llength $blocked]
        puts "eco_route: $reason on [llength $blocked] held nets, released, attempt [expr {$attempt + 1}]"
    }
    dict for {net copy} $held {
        eco_special_clear $net
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $copy attach $net
    }
    dict for {net entries} $guides {
        eco_restore_guides $net $entries
    }

    set violations [eco_marker_count $dir/eco_drc.rpt]
    set unrouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    # As in the route stage, open nets stop the flow
    if {$unrouted} {
        write_db $dir/eco_failed.odb
        error "eco_route: $unrouted touched nets left unrouted"
    }
    write_db $dir/eco_routed.odb

    set handle [open /proc/self/status]
    regexp -line {^VmHWM:\s*(\d+)} [read $handle] line peak
    close $handle
    puts "eco_route: route session peak [format %.1f [expr {$peak / 1048576.0}]] GB"

    set handle [open $dir/eco_route_figures.txt w]
    puts $handle [list rerouted_nets [expr {[dict size $touched] + $released}] released_nets $released \
        unrouted_nets $unrouted drc_violations $violations]
    close $handle
}

# Checks the routing rules round the touched nets of $dir/eco_routed.odb and
# writes the boxes of the markers that count to $dir/eco_check.txt
proc eco_check_session {dir} {
    uplevel #0 source flow/settings.tcl
    read_db $dir/eco_routed.odb
    set block [ord::get_db_block]
    set routed [dict create]
    set handle [open $dir/eco_nets.txt]
    foreach name [split [string trim [read $handle]] \n] {
        dict set routed $name 1
    }
    close $handle
    if {[file exists $dir/eco_free.txt]} {
        set handle [open $dir/eco_free.txt]
        foreach marker [split [string trim [read $handle]] \n] {
            foreach name [lindex $marker 4] {
                dict set routed $name 1
            }
        }
        close $handle
    }

    # Windows of the die grid that hold a routed net's guide, each grown by a
    # micrometre. One box round all routed nets spanned most of the die in
    # the ECO revision, and its check passed 44 GB (runs e7 and e8).
    set margin [$block getDbUnitsPerMicron]
    set window [expr {$::eco_check_window * $margin}]
    set windows [dict create]
    foreach name [dict keys $routed] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            for {set row [expr {max(0, [$box yMin] - $margin) / $window}]} \
                    {$row <= ([$box yMax] + $margin) / $window} {incr row} {
                for {set column [expr {max(0, [$box xMin] - $margin) / $window}]} \
                        {$column <= ([$box xMax] + $margin) / $window} {incr column} {
                    dict set windows $column,$row 1
                }
            }
        }
    }
    set boxes {}
    foreach key [lsort [dict keys $windows]] {
        lassign [split $key ,] column row
        lappend boxes [list [expr {max(0, $column * $window - $margin)}] [expr {max(0, $row * $window - $margin)}] \
            [expr {($column + 1) * $window + $margin}] [expr {($row + 1) * $window + $margin}]]
    }

    set text ""
    set index 0
    foreach box $boxes {
        set report $dir/eco_check_[incr index].rpt
        drt::check_drc -box $box -output_file $report
        set handle [open $report]
        append text [read $handle]
        close $handle
        file delete $report
    }
    puts "eco_route: rules checked in [llength $boxes] boxes round [dict size $routed] nets"

    # A marker counts where it is between two nets and names a routed one.
    # Its box goes out in database units, with its nets.
    set boxes {}
    set seen [dict create]
    foreach {marker rule sources box} [regexp -all -inline -line \
        {^\s*violation type:\s*(.*)\n\s*srcs:(.*)\n\s*bbox = (.*)$} $text] {
        if {[dict exists $seen $marker]} {
            continue
        }
        dict set seen $marker 1
        set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
        set named 0
        foreach net $nets {
            if {[dict exists $routed $net]} {
                set named 1
            }
        }
        if {[llength $nets] < 2 || !$named} {
            continue
        }
        puts "eco_route: marker $rule between [join $nets {, }] at $box"
        lassign [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $box] x1 y1 x2 y2
        lappend boxes [list {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $margin)}}] $nets]
    }
    set handle [open $dir/eco_check.txt w]
    puts -nonewline $handle [join $boxes \n]
    close $handle
}

if {[info exists ::env(ECO_CHECK_DIR)]} {
    eco_check_session $::env(ECO_CHECK_DIR)
}

if {[info exists ::env(ECO_ROUTE_DIR)]} {
    eco_route_session $::env(ECO_ROUTE_DIR)
}
