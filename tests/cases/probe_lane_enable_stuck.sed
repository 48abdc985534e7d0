# Lane branch enables stuck high, as if the lanes never went idle
s/{TRIBUTARIES{active || fast_reset || lane_work}}/{TRIBUTARIES{1'b1 || lane_work}}/
