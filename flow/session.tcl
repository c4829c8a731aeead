# Implementation sessions time scan_en and test_mode as inputs (see the functional SDC).
set ::flow_test_free 1
