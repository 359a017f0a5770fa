# Two-port fold with a stride of 16 into the 17-bit observation register
# file: rtl/sram_2p_512x32.sv
# expect: MISMATCH 2P observe_q
# Fold pin bit i onto bit (i mod 16)
s/observe_d\[i % OBSERVE_BITS\] = observe_d\[i % OBSERVE_BITS\] ^ pins\[i\]/observe_d[i % 16] = observe_d[i % 16] ^ pins[i]/
