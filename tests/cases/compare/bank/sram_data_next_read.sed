# The registered SRAM data loads on the enable of the next read instead of the read just made, so
# an operation after an idle cycle executes on the pixel read before it.
s/if (sram_read_q) begin/if (read_enable) begin/
