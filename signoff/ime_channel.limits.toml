kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_128x64 = 3.0, fakeram7_64x28 = 1.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "encrypted_line_ring_cycles"
value = "bench_encrypted_line_cycles * bench_round_stages"
max = 50

[[goal]]
figure = "partial_write_ring_cycles"
value = "bench_partial_write_cycles * bench_round_stages"
max = 90

[[goal]]
figure = "bench_plaintext_line_cycles"
max = 4

[[goal]]
figure = "bench_plaintext_read_latency_cycles"
max = 5
