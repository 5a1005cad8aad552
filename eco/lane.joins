# Join list of the lane ECO: REGISTER PIN NET, with %d over every bit.
# EDC_FAIL_WORDS reaches the response register as an OR into its D input.
u_fail_report.response[%d]$_DFFE_PP_ D u_fail_report.edc_read_term[%d]
