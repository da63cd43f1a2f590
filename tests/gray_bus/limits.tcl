# spread across the bits of one bus, and each bit's delay from its launch clock pin
set limit(spread_ns) 1.5
set limit(delay_ns) 6.0
