set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# setup at SS and hold at FF; the SRAM has a typical view only, so both corners read it
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
