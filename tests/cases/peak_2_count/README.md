Inputs for the test of flow/peak_2_count.py in scripts/test_checks.sh, written by hand: the ECO's routed
nets (peak_2_nets.txt and one repair round's list), release 1.1's markers (start_check_drc.rpt) and a
round's markers (peak_2_repair1_check_drc.rpt), of which two count: one is release 1.1's and one
touches no routed net. The test also writes a bad copy of the round's report with one marker's source
line taken out, which the count must refuse.
