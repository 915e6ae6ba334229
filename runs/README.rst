Runs
====

Each row is one run of the flow or of sign-off that decided something. WNS and TNS are setup at SS in mode
func, hold is the worst hold slack at FF, both in ps. Placement runs use ideal clocks and placement parasitics.
Instances count standard cells and macros without taps. Records of the runs are in the files named in the last
column.

=====  ========  ================  ========  ===========  =======  ========  =====  =========  ==============  ==================
Run    Commit    Stage reached     WNS       TNS          Hold     Overflow  DRC    Instances  Cell area um2   Record
=====  ========  ================  ========  ===========  =======  ========  =====  =========  ==============  ==================
1      ca51460   synthesis         n/a       n/a          n/a      n/a       n/a    86,360     10,770          first_synthesis
2      ca51460   placement         -303.5    -1,200,063   +9.6     n/a       n/a    106,519    13,948          first_placement
3      4fdb8f4   placement         -3.2      -6.4         +10.0    n/a       n/a    101,187    13,654          placement_after_rtl_fixes
=====  ========  ================  ========  ===========  =======  ========  =====  =========  ==============  ==================
