# the cell and SRAM libraries of one corner ($::env(CORNER): slow, typical or fast)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
