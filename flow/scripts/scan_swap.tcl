# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en reaches nothing in [$block getName]"
}

# Replace each DFFHQNx* by the SDFHx* of its size and Vt. Both store D and
# drive QN, so the function holds without an inverter. A flop with a Q
# output or an asynchronous pin has no scan twin and stops the flow.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![regexp {^DFFHQNx[123]_} $master_name]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
    }
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> size suffix]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_$suffix]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${size}_$suffix for [$inst getName]"
    }

    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setDoNotTouch $dont_touch
    incr swapped
}
puts "scan swap: $swapped flops replaced by SDFH"

# Synthesis ties the test enable of the clock gates that it adds low.
# Connect them to scan_en, so that every chain shifts through its gate.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set connected 0
foreach inst $gates {
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getBTermCount] > 0} {
        continue
    }
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        $test_enable disconnect
        if {$driver ne "NULL" && [$net getITermCount] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
    $test_enable connect $scan_enable
    incr connected
}
puts "scan swap: $connected clock gates take scan_en"
