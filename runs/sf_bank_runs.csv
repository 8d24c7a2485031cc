stage,WNS,TNS,hold,overflow,DRC count,area,commit
place (first at six ways; failed: spare flop on a tap),,,,,,,d18f2a9-dirty
place,0.000,0.000,-0.009,,,2638.8,15f4bac-dirty
global route (failed: array pins off their tracks),,,,,,,15f4bac-dirty
layout 1: cts,0.065,0.000,0.010,,,2815.9,fa8e909-dirty
layout 1: global route,0.054,0.000,0.010,51,,2884.7,fa8e909-dirty
layout 1: detailed route,,,,,0,2884.7,fa8e909-dirty
layout 1: final,0.074,0.000,0.006,,0,2884.7,fa8e909-dirty
layout 1: sign-off (fail: structure; electrical; bench; coverage; mutants; gatesim; record),0.095,0.000,0.002,,0,2819.3,fa8e909-dirty
layout 2: cts,0.016,0.000,0.015,,,2990.2,fa8e909-dirty
layout 2: global route,0.052,0.000,0.015,37,,3083.4,fa8e909-dirty
layout 2: final,0.077,0.000,0.009,,0,3083.4,fa8e909-dirty
layout 2: sign-off (fail: structure; electrical; mutants),0.096,0.000,0.001,,0,3018.0,dd66b26-dirty
layout 3: place,0.000,0.000,0.000,,,2636.3,c0f2f96-dirty
layout 3: cts,0.036,0.000,0.015,,,2878.2,c0f2f96-dirty
layout 3: global route,0.034,0.000,0.015,47,,2992.4,c0f2f96-dirty
layout 3: final,0.056,0.000,0.012,,0,2992.4,c0f2f96-dirty
layout 3: sign-off (fail: bench does not build; coverage; mutants; gatesim; power; ir),0.077,0.000,0.003,,0,2927.0,c0f2f96-dirty
layout 3: sign-off with the array model listed (fail: mutants; record of the copy),0.077,0.000,0.003,,0,2927.0,c0f2f96-dirty
