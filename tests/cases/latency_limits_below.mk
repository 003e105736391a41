# one cycle below each latency that the specification gives, so the check must fail
LATENCY_OUTPUT_LIMIT := 10
LATENCY_WRITE_LIMIT := 4
