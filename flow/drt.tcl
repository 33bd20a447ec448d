read_db $::env(IN)
set_thread_count $::env(THREADS)

detailed_route -output_drc $::env(REPORTS)/drt_violations.rpt -drc_report_iter_step 5 \
  -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS)/drt_antennas.rpt

write_db $::env(OUT)
