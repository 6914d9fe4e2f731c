read_db $::env(REPORT_DB)
source $::env(FASTROUTE_TCL)

# a trial global route of the placed database, kept only for its congestion
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_FILE) -verbose
