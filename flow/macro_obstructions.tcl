# MACRO OBSTRUCTIONS FOR GLOBAL ROUTING
# The global router also closes the layer above every obstruction of a macro's master, though
# not above an obstruction of the block. The partitions' abstracts block M1 to M6, so M7, the
# top's only layer over a bank, was closed there too. For global routing, each instance of a
# master named in route_block_obstructions (master and layer) takes a copy of it without its
# obstructions on that layer, and the block gets those obstructions instead. The real master
# comes back before the database is written, and the detailed router sees only that one.
proc box_in_block {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    set orient [$inst getOrient]
    if {$orient in {MY R180}} { set xs [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]] }
    if {$orient in {MX R180}} { set ys [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]] }
    if {$orient ni {R0 MX MY R180}} { error "box_in_block: [$inst getName] is placed $orient" }
    set origin [$inst getBBox]
    return [list [expr {[$origin xMin] + [lindex $xs 0]}] [expr {[$origin yMin] + [lindex $ys 0]}] \
        [expr {[$origin xMin] + [lindex $xs 1]}] [expr {[$origin yMin] + [lindex $ys 1]}]]
}

proc lift_macro_obstructions {} {
    global route_block_obstructions
    if {![info exists route_block_obstructions]} { return {} }
    lassign $route_block_obstructions name layer_name
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "lift_macro_obstructions: no master $name" }

    # COPY WITHOUT THE LAYER
    set lib [odb::dbLib_create $db route_abstracts [$db getTech] "/"]
    set copy [odb::dbMaster_create $lib ${name}_route]
    $copy setType [$master getType]
    $copy setWidth [$master getWidth]
    $copy setHeight [$master getHeight]
    foreach mterm [$master getMTerms] {
        set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
        foreach mpin [$mterm getMPins] {
            set pin [odb::dbMPin_create $term]
            foreach box [$mpin getGeometry] {
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set lifted {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend lifted $box
        } else {
            odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    $copy setFrozen

    # The timer learns of a master only through read_lef, so the copy is written out and read back.
    set path $::results/${name}_route.lef
    odb::write_macro_lef $lib $path
    odb::dbLib_destroy $lib
    read_lef -library $path
    set lib [$db findLib ${name}_route]
    set copy [$db findMaster ${name}_route]

    # The timer swaps masters only between cells with the same arcs, so the copy also takes a
    # renamed copy of each corner's view.
    foreach {corner view} {slow SS fast FF} {
        foreach file [corner_macro_libs $view] {
            set handle [open $file]
            set text [read $handle]
            close $handle
            if {![regexp "cell \\(\"?$name\"?\\)" $text]} continue
            regsub {library \(([^)]*)\)} $text {library (\1_route)} text
            regsub -all "cell \\(\"?$name\"?\\)" $text "cell (${name}_route)" text
            set copy_file $::results/${name}_route_$corner.lib
            set handle [open $copy_file w]
            puts -nonewline $handle $text
            close $handle
            read_liberty -corner $corner $copy_file
        }
    }

    # SWAP AND BLOCK
    set obstructions {}
    set layer [[$db getTech] findLayer $layer_name]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        foreach box $lifted {
            lappend obstructions [odb::dbObstruction_create $block $layer {*}[box_in_block $inst $box]]
        }
        if {![$inst swapMaster $copy]} { error "lift_macro_obstructions: [$inst getName] kept its master" }
        lappend swapped $inst
    }
    puts "lift_macro_obstructions: $layer_name of $name on the block under [llength $swapped] instances"
    return [list $master $lib $swapped $obstructions]
}

proc restore_macro_obstructions {state} {
    if {![llength $state]} return
    lassign $state master lib swapped obstructions
    foreach inst $swapped {
        if {![$inst swapMaster $master]} { error "restore_macro_obstructions: [$inst getName] kept the copy" }
    }
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    odb::dbLib_destroy $lib
}
