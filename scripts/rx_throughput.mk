# The RX throughput figure of the bench must fall when the RX stream stalls
.PHONY: test-rx-throughput

test-rx-throughput:
	tests/cases/rx_throughput/run.sh
