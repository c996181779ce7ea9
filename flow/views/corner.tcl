# The routed block at one corner: that corner's cell views, the database
# and that corner's parasitics, with nothing of another corner loaded

set corner $::env(WFQ_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# The kit's cell views warn of timing groups on output pins.
suppress_message STA 1212

# One release of each group, the flow's. FF has a later SIMPLE_RVT as well.
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}

# The SRAMs have a typical view only, which serves every corner.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(WFQ_DB)
read_spef $::env(WFQ_SPEF)
