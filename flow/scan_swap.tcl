# Each DFFHQN becomes the SDFH of its drive and Vt, under its own name, with SE on
# scan_en. Until the chains are stitched after placement, SI reads the flip-flop's own
# QN, which keeps it timed and pulls on nothing.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [ord::get_db_block] $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [ord::get_db_block] ${name}_unread]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $output
    incr swapped
}
puts "scan swap: $swapped flip-flops"
