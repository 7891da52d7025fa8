# Structural netlist for an ECO

# Map the RTL with Yosys alone, gate by gate as the RTL is written and with
# the RTL's wire names. ABC restructures a whole cone around any change, so
# the project's netlists of two revisions share few nets, while these two
# differ where the RTL does.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(ECO_STRUCTURE_OUT)
set work [file dirname $out]
file mkdir $work

# Read the cells as black boxes, the compressed libraries through copies
foreach lib [list $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
        $kit/fakeregfile_128x64.lib $kit/fakeregfile_64x64.lib] {
    yosys read_liberty -lib $lib
}
foreach name {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    exec gzip -dc $kit/asap7sc7p5t_$name.lib.gz > $work/$name.lib
    yosys read_liberty -lib $work/$name.lib
}

# Elaborate and flatten
yosys read_verilog -defer {*}$::env(ECO_RTL)
yosys hierarchy -top $::env(ECO_TOP)
yosys proc
yosys flatten
yosys opt_clean
yosys memory
yosys opt
yosys techmap
yosys opt -fast

# Name each flop after its wire, as the project's synthesis does
yosys splitnets
yosys dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire {t:$_DFF_P_}
yosys dfflibmap -liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use DFFHQx4*

# Map the gates one for one
yosys techmap -map [file dirname [info script]]/gates.v
yosys opt_clean
yosys delete {t:$scopeinfo}
yosys hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys write_verilog -noattr $out
yosys stat
foreach name {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    file delete $work/$name.lib
}
