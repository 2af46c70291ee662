# Feed points where the chip's TopMetal2 straps, 150 um apart, cross the TopMetal1 straps; written by flow/feed_points.py from build/trial/fill/wae.def
[power]
sources.VDD = [
    ["TopMetal1", 61.48, 85.71],
    ["TopMetal1", 61.48, 235.71],
    ["TopMetal1", 61.48, 385.71],
    ["TopMetal1", 61.48, 535.71],
    ["TopMetal1", 61.48, 685.71],
    ["TopMetal1", 61.48, 835.71],
    ["TopMetal1", 61.48, 985.71],
    ["TopMetal1", 61.48, 1135.71],
    ["TopMetal1", 61.48, 1285.71],
    ["TopMetal1", 61.48, 1435.71],
    ["TopMetal1", 61.48, 1585.71],
    ["TopMetal1", 61.48, 1735.71],
    ["TopMetal1", 61.48, 1885.71],
    ["TopMetal1", 61.48, 2035.71],
    ["TopMetal1", 137.08, 85.71],
    ["TopMetal1", 137.08, 235.71],
    ["TopMetal1", 137.08, 385.71],
    ["TopMetal1", 137.08, 535.71],
    ["TopMetal1", 137.08, 685.71],
    ["TopMetal1", 137.08, 835.71],
    ["TopMetal1", 137.08, 985.71],
    ["TopMetal1", 137.08, 1135.71],
    ["TopMetal1", 137.08, 1285.71],
    ["TopMetal1", 137.08, 1435.71],
    ["TopMetal1", 137.08, 1585.71],
    ["TopMetal1", 137.08, 1735.71],
    ["TopMetal1", 137.08, 1885.71],
    ["TopMetal1", 137.08, 2035.71],
    ["TopMetal1", 212.68, 85.71],
    ["TopMetal1", 212.68, 235.71],
    ["TopMetal1", 212.68, 385.71],
    ["TopMetal1", 212.68, 535.71],
    ["TopMetal1", 212.68, 685.71],
    ["TopMetal1", 212.68, 835.71],
    ["TopMetal1", 212.68, 985.71],
    ["TopMetal1", 212.68, 1135.71],
    ["TopMetal1", 212.68, 1285.71],
    ["TopMetal1", 212.68, 1435.71],
    ["TopMetal1", 212.68, 1585.71],
    ["TopMetal1", 212.68, 1735.71],
    ["TopMetal1", 212.68, 1885.71],
    ["TopMetal1", 212.68, 2035.71],
    ["TopMetal1", 288.28, 85.71],
    ["TopMetal1", 288.28, 235.71],
    ["TopMetal1", 288.28, 385.71],
    ["TopMetal1", 288.28, 535.71],
    ["TopMetal1", 288.28, 685.71],
    ["TopMetal1", 288.28, 835.71],
    ["TopMetal1", 288.28, 985.71],
    ["TopMetal1", 288.28, 1135.71],
    ["TopMetal1", 288.28, 1285.71],
    ["TopMetal1", 288.28, 1435.71],
    ["TopMetal1", 288.28, 1585.71],
    ["TopMetal1", 288.28, 1735.71],
    ["TopMetal1", 288.28, 1885.71],
    ["TopMetal1", 288.28, 2035.71],
    ["TopMetal1", 363.88, 85.71],
    ["TopMetal1", 363.88, 235.71],
    ["TopMetal1", 363.88, 385.71],
    ["TopMetal1", 363.88, 535.71],
    ["TopMetal1", 363.88, 685.71],
    ["TopMetal1", 363.88, 835.71],
    ["TopMetal1", 363.88, 985.71],
    ["TopMetal1", 363.88, 1135.71],
    ["TopMetal1", 363.88, 1285.71],
    ["TopMetal1", 363.88, 1435.71],
    ["TopMetal1", 363.88, 1585.71],
    ["TopMetal1", 363.88, 1735.71],
    ["TopMetal1", 363.88, 1885.71],
    ["TopMetal1", 363.88, 2035.71],
    ["TopMetal1", 439.48, 85.71],
    ["TopMetal1", 439.48, 235.71],
    ["TopMetal1", 439.48, 385.71],
    ["TopMetal1", 439.48, 535.71],
    ["TopMetal1", 439.48, 685.71],
    ["TopMetal1", 439.48, 835.71],
    ["TopMetal1", 439.48, 985.71],
    ["TopMetal1", 439.48, 1135.71],
    ["TopMetal1", 439.48, 1285.71],
    ["TopMetal1", 439.48, 1435.71],
    ["TopMetal1", 439.48, 1585.71],
    ["TopMetal1", 439.48, 1735.71],
    ["TopMetal1", 439.48, 1885.71],
    ["TopMetal1", 439.48, 2035.71],
    ["TopMetal1", 515.08, 85.71],
    ["TopMetal1", 515.08, 235.71],
    ["TopMetal1", 515.08, 385.71],
    ["TopMetal1", 515.08, 535.71],
    ["TopMetal1", 515.08, 685.71],
    ["TopMetal1", 515.08, 835.71],
    ["TopMetal1", 515.08, 985.71],
    ["TopMetal1", 515.08, 1135.71],
    ["TopMetal1", 515.08, 1285.71],
    ["TopMetal1", 515.08, 1435.71],
    ["TopMetal1", 515.08, 1585.71],
    ["TopMetal1", 515.08, 1735.71],
    ["TopMetal1", 515.08, 1885.71],
    ["TopMetal1", 515.08, 2035.71],
    ["TopMetal1", 590.68, 85.71],
    ["TopMetal1", 590.68, 235.71],
    ["TopMetal1", 590.68, 385.71],
    ["TopMetal1", 590.68, 535.71],
    ["TopMetal1", 590.68, 685.71],
    ["TopMetal1", 590.68, 835.71],
    ["TopMetal1", 590.68, 985.71],
    ["TopMetal1", 590.68, 1135.71],
    ["TopMetal1", 590.68, 1285.71],
    ["TopMetal1", 590.68, 1435.71],
    ["TopMetal1", 590.68, 1585.71],
    ["TopMetal1", 590.68, 1735.71],
    ["TopMetal1", 590.68, 1885.71],
    ["TopMetal1", 590.68, 2035.71],
    ["TopMetal1", 666.28, 85.71],
    ["TopMetal1", 666.28, 235.71],
    ["TopMetal1", 666.28, 385.71],
    ["TopMetal1", 666.28, 535.71],
    ["TopMetal1", 666.28, 685.71],
    ["TopMetal1", 666.28, 835.71],
    ["TopMetal1", 666.28, 985.71],
    ["TopMetal1", 666.28, 1135.71],
    ["TopMetal1", 666.28, 1285.71],
    ["TopMetal1", 666.28, 1435.71],
    ["TopMetal1", 666.28, 1585.71],
    ["TopMetal1", 666.28, 1735.71],
    ["TopMetal1", 666.28, 1885.71],
    ["TopMetal1", 666.28, 2035.71],
    ["TopMetal1", 741.88, 85.71],
    ["TopMetal1", 741.88, 235.71],
    ["TopMetal1", 741.88, 385.71],
    ["TopMetal1", 741.88, 535.71],
    ["TopMetal1", 741.88, 685.71],
    ["TopMetal1", 741.88, 835.71],
    ["TopMetal1", 741.88, 985.71],
    ["TopMetal1", 741.88, 1135.71],
    ["TopMetal1", 741.88, 1285.71],
    ["TopMetal1", 741.88, 1435.71],
    ["TopMetal1", 741.88, 1585.71],
    ["TopMetal1", 741.88, 1735.71],
    ["TopMetal1", 741.88, 1885.71],
    ["TopMetal1", 741.88, 2035.71],
    ["TopMetal1", 817.48, 85.71],
    ["TopMetal1", 817.48, 235.71],
    ["TopMetal1", 817.48, 385.71],
    ["TopMetal1", 817.48, 535.71],
    ["TopMetal1", 817.48, 685.71],
    ["TopMetal1", 817.48, 835.71],
    ["TopMetal1", 817.48, 985.71],
    ["TopMetal1", 817.48, 1135.71],
    ["TopMetal1", 817.48, 1285.71],
    ["TopMetal1", 817.48, 1435.71],
    ["TopMetal1", 817.48, 1585.71],
    ["TopMetal1", 817.48, 1735.71],
    ["TopMetal1", 817.48, 1885.71],
    ["TopMetal1", 817.48, 2035.71],
    ["TopMetal1", 893.08, 85.71],
    ["TopMetal1", 893.08, 235.71],
    ["TopMetal1", 893.08, 385.71],
    ["TopMetal1", 893.08, 535.71],
    ["TopMetal1", 893.08, 685.71],
    ["TopMetal1", 893.08, 835.71],
    ["TopMetal1", 893.08, 985.71],
    ["TopMetal1", 893.08, 1135.71],
    ["TopMetal1", 893.08, 1285.71],
    ["TopMetal1", 893.08, 1435.71],
    ["TopMetal1", 893.08, 1585.71],
    ["TopMetal1", 893.08, 1735.71],
    ["TopMetal1", 893.08, 1885.71],
    ["TopMetal1", 893.08, 2035.71],
    ["TopMetal1", 968.68, 85.71],
    ["TopMetal1", 968.68, 235.71],
    ["TopMetal1", 968.68, 385.71],
    ["TopMetal1", 968.68, 535.71],
    ["TopMetal1", 968.68, 685.71],
    ["TopMetal1", 968.68, 835.71],
    ["TopMetal1", 968.68, 985.71],
    ["TopMetal1", 968.68, 1135.71],
    ["TopMetal1", 968.68, 1285.71],
    ["TopMetal1", 968.68, 1435.71],
    ["TopMetal1", 968.68, 1585.71],
    ["TopMetal1", 968.68, 1735.71],
    ["TopMetal1", 968.68, 1885.71],
    ["TopMetal1", 968.68, 2035.71],
    ["TopMetal1", 1044.28, 85.71],
    ["TopMetal1", 1044.28, 235.71],
    ["TopMetal1", 1044.28, 385.71],
    ["TopMetal1", 1044.28, 535.71],
    ["TopMetal1", 1044.28, 685.71],
    ["TopMetal1", 1044.28, 835.71],
    ["TopMetal1", 1044.28, 985.71],
    ["TopMetal1", 1044.28, 1135.71],
    ["TopMetal1", 1044.28, 1285.71],
    ["TopMetal1", 1044.28, 1435.71],
    ["TopMetal1", 1044.28, 1585.71],
    ["TopMetal1", 1044.28, 1735.71],
    ["TopMetal1", 1044.28, 1885.71],
    ["TopMetal1", 1044.28, 2035.71],
    ["TopMetal1", 1119.88, 85.71],
    ["TopMetal1", 1119.88, 235.71],
    ["TopMetal1", 1119.88, 385.71],
    ["TopMetal1", 1119.88, 535.71],
    ["TopMetal1", 1119.88, 685.71],
    ["TopMetal1", 1119.88, 835.71],
    ["TopMetal1", 1119.88, 985.71],
    ["TopMetal1", 1119.88, 1135.71],
    ["TopMetal1", 1119.88, 1285.71],
    ["TopMetal1", 1119.88, 1435.71],
    ["TopMetal1", 1119.88, 1585.71],
    ["TopMetal1", 1119.88, 1735.71],
    ["TopMetal1", 1119.88, 1885.71],
    ["TopMetal1", 1119.88, 2035.71],
    ["TopMetal1", 1195.48, 85.71],
    ["TopMetal1", 1195.48, 235.71],
    ["TopMetal1", 1195.48, 385.71],
    ["TopMetal1", 1195.48, 535.71],
    ["TopMetal1", 1195.48, 685.71],
    ["TopMetal1", 1195.48, 835.71],
    ["TopMetal1", 1195.48, 985.71],
    ["TopMetal1", 1195.48, 1135.71],
    ["TopMetal1", 1195.48, 1285.71],
    ["TopMetal1", 1195.48, 1435.71],
    ["TopMetal1", 1195.48, 1585.71],
    ["TopMetal1", 1195.48, 1735.71],
    ["TopMetal1", 1195.48, 1885.71],
    ["TopMetal1", 1195.48, 2035.71],
    ["TopMetal1", 1271.08, 85.71],
    ["TopMetal1", 1271.08, 235.71],
    ["TopMetal1", 1271.08, 385.71],
    ["TopMetal1", 1271.08, 535.71],
    ["TopMetal1", 1271.08, 685.71],
    ["TopMetal1", 1271.08, 835.71],
    ["TopMetal1", 1271.08, 985.71],
    ["TopMetal1", 1271.08, 1135.71],
    ["TopMetal1", 1271.08, 1285.71],
    ["TopMetal1", 1271.08, 1435.71],
    ["TopMetal1", 1271.08, 1585.71],
    ["TopMetal1", 1271.08, 1735.71],
    ["TopMetal1", 1271.08, 1885.71],
    ["TopMetal1", 1271.08, 2035.71],
    ["TopMetal1", 1346.68, 85.71],
    ["TopMetal1", 1346.68, 235.71],
    ["TopMetal1", 1346.68, 385.71],
    ["TopMetal1", 1346.68, 535.71],
    ["TopMetal1", 1346.68, 685.71],
    ["TopMetal1", 1346.68, 835.71],
    ["TopMetal1", 1346.68, 985.71],
    ["TopMetal1", 1346.68, 1135.71],
    ["TopMetal1", 1346.68, 1285.71],
    ["TopMetal1", 1346.68, 1435.71],
    ["TopMetal1", 1346.68, 1585.71],
    ["TopMetal1", 1346.68, 1735.71],
    ["TopMetal1", 1346.68, 1885.71],
    ["TopMetal1", 1346.68, 2035.71],
    ["TopMetal1", 1422.28, 85.71],
    ["TopMetal1", 1422.28, 235.71],
    ["TopMetal1", 1422.28, 385.71],
    ["TopMetal1", 1422.28, 535.71],
    ["TopMetal1", 1422.28, 685.71],
    ["TopMetal1", 1422.28, 835.71],
    ["TopMetal1", 1422.28, 985.71],
    ["TopMetal1", 1422.28, 1135.71],
    ["TopMetal1", 1422.28, 1285.71],
    ["TopMetal1", 1422.28, 1435.71],
    ["TopMetal1", 1422.28, 1585.71],
    ["TopMetal1", 1422.28, 1735.71],
    ["TopMetal1", 1422.28, 1885.71],
    ["TopMetal1", 1422.28, 2035.71],
    ["TopMetal1", 1497.88, 85.71],
    ["TopMetal1", 1497.88, 235.71],
    ["TopMetal1", 1497.88, 385.71],
    ["TopMetal1", 1497.88, 535.71],
    ["TopMetal1", 1497.88, 685.71],
    ["TopMetal1", 1497.88, 835.71],
    ["TopMetal1", 1497.88, 985.71],
    ["TopMetal1", 1497.88, 1135.71],
    ["TopMetal1", 1497.88, 1285.71],
    ["TopMetal1", 1497.88, 1435.71],
    ["TopMetal1", 1497.88, 1585.71],
    ["TopMetal1", 1497.88, 1735.71],
    ["TopMetal1", 1497.88, 1885.71],
    ["TopMetal1", 1497.88, 2035.71],
    ["TopMetal1", 1573.48, 85.71],
    ["TopMetal1", 1573.48, 235.71],
    ["TopMetal1", 1573.48, 385.71],
    ["TopMetal1", 1573.48, 535.71],
    ["TopMetal1", 1573.48, 685.71],
    ["TopMetal1", 1573.48, 835.71],
    ["TopMetal1", 1573.48, 985.71],
    ["TopMetal1", 1573.48, 1135.71],
    ["TopMetal1", 1573.48, 1285.71],
    ["TopMetal1", 1573.48, 1435.71],
    ["TopMetal1", 1573.48, 1585.71],
    ["TopMetal1", 1573.48, 1735.71],
    ["TopMetal1", 1573.48, 1885.71],
    ["TopMetal1", 1573.48, 2035.71],
    ["TopMetal1", 1649.08, 85.71],
    ["TopMetal1", 1649.08, 235.71],
    ["TopMetal1", 1649.08, 385.71],
    ["TopMetal1", 1649.08, 535.71],
    ["TopMetal1", 1649.08, 685.71],
    ["TopMetal1", 1649.08, 835.71],
    ["TopMetal1", 1649.08, 985.71],
    ["TopMetal1", 1649.08, 1135.71],
    ["TopMetal1", 1649.08, 1285.71],
    ["TopMetal1", 1649.08, 1435.71],
    ["TopMetal1", 1649.08, 1585.71],
    ["TopMetal1", 1649.08, 1735.71],
    ["TopMetal1", 1649.08, 1885.71],
    ["TopMetal1", 1649.08, 2035.71],
    ["TopMetal1", 1724.68, 85.71],
    ["TopMetal1", 1724.68, 235.71],
    ["TopMetal1", 1724.68, 385.71],
    ["TopMetal1", 1724.68, 535.71],
    ["TopMetal1", 1724.68, 685.71],
    ["TopMetal1", 1724.68, 835.71],
    ["TopMetal1", 1724.68, 985.71],
    ["TopMetal1", 1724.68, 1135.71],
    ["TopMetal1", 1724.68, 1285.71],
    ["TopMetal1", 1724.68, 1435.71],
    ["TopMetal1", 1724.68, 1585.71],
    ["TopMetal1", 1724.68, 1735.71],
    ["TopMetal1", 1724.68, 1885.71],
    ["TopMetal1", 1724.68, 2035.71],
    ["TopMetal1", 1800.28, 85.71],
    ["TopMetal1", 1800.28, 235.71],
    ["TopMetal1", 1800.28, 385.71],
    ["TopMetal1", 1800.28, 535.71],
    ["TopMetal1", 1800.28, 685.71],
    ["TopMetal1", 1800.28, 835.71],
    ["TopMetal1", 1800.28, 985.71],
    ["TopMetal1", 1800.28, 1135.71],
    ["TopMetal1", 1800.28, 1285.71],
    ["TopMetal1", 1800.28, 1435.71],
    ["TopMetal1", 1800.28, 1585.71],
    ["TopMetal1", 1800.28, 1735.71],
    ["TopMetal1", 1800.28, 1885.71],
    ["TopMetal1", 1800.28, 2035.71],
    ["TopMetal1", 1875.88, 85.71],
    ["TopMetal1", 1875.88, 235.71],
    ["TopMetal1", 1875.88, 385.71],
    ["TopMetal1", 1875.88, 535.71],
    ["TopMetal1", 1875.88, 685.71],
    ["TopMetal1", 1875.88, 835.71],
    ["TopMetal1", 1875.88, 985.71],
    ["TopMetal1", 1875.88, 1135.71],
    ["TopMetal1", 1875.88, 1285.71],
    ["TopMetal1", 1875.88, 1435.71],
    ["TopMetal1", 1875.88, 1585.71],
    ["TopMetal1", 1875.88, 1735.71],
    ["TopMetal1", 1875.88, 1885.71],
    ["TopMetal1", 1875.88, 2035.71],
    ["TopMetal1", 1951.48, 85.71],
    ["TopMetal1", 1951.48, 235.71],
    ["TopMetal1", 1951.48, 385.71],
    ["TopMetal1", 1951.48, 535.71],
    ["TopMetal1", 1951.48, 685.71],
    ["TopMetal1", 1951.48, 835.71],
    ["TopMetal1", 1951.48, 985.71],
    ["TopMetal1", 1951.48, 1135.71],
    ["TopMetal1", 1951.48, 1285.71],
    ["TopMetal1", 1951.48, 1435.71],
    ["TopMetal1", 1951.48, 1585.71],
    ["TopMetal1", 1951.48, 1735.71],
    ["TopMetal1", 1951.48, 1885.71],
    ["TopMetal1", 1951.48, 2035.71],
    ["TopMetal1", 2027.08, 85.71],
    ["TopMetal1", 2027.08, 235.71],
    ["TopMetal1", 2027.08, 385.71],
    ["TopMetal1", 2027.08, 535.71],
    ["TopMetal1", 2027.08, 685.71],
    ["TopMetal1", 2027.08, 835.71],
    ["TopMetal1", 2027.08, 985.71],
    ["TopMetal1", 2027.08, 1135.71],
    ["TopMetal1", 2027.08, 1285.71],
    ["TopMetal1", 2027.08, 1435.71],
    ["TopMetal1", 2027.08, 1585.71],
    ["TopMetal1", 2027.08, 1735.71],
    ["TopMetal1", 2027.08, 1885.71],
    ["TopMetal1", 2027.08, 2035.71],
    ["TopMetal1", 2102.68, 85.71],
    ["TopMetal1", 2102.68, 235.71],
    ["TopMetal1", 2102.68, 385.71],
    ["TopMetal1", 2102.68, 535.71],
    ["TopMetal1", 2102.68, 685.71],
    ["TopMetal1", 2102.68, 835.71],
    ["TopMetal1", 2102.68, 985.71],
    ["TopMetal1", 2102.68, 1135.71],
    ["TopMetal1", 2102.68, 1285.71],
    ["TopMetal1", 2102.68, 1435.71],
    ["TopMetal1", 2102.68, 1585.71],
    ["TopMetal1", 2102.68, 1735.71],
    ["TopMetal1", 2102.68, 1885.71],
    ["TopMetal1", 2102.68, 2035.71],
    ["TopMetal1", 2178.28, 85.71],
    ["TopMetal1", 2178.28, 235.71],
    ["TopMetal1", 2178.28, 385.71],
    ["TopMetal1", 2178.28, 535.71],
    ["TopMetal1", 2178.28, 685.71],
    ["TopMetal1", 2178.28, 835.71],
    ["TopMetal1", 2178.28, 985.71],
    ["TopMetal1", 2178.28, 1135.71],
    ["TopMetal1", 2178.28, 1285.71],
    ["TopMetal1", 2178.28, 1435.71],
    ["TopMetal1", 2178.28, 1585.71],
    ["TopMetal1", 2178.28, 1735.71],
    ["TopMetal1", 2178.28, 1885.71],
    ["TopMetal1", 2178.28, 2035.71],
    ["TopMetal1", 2253.88, 85.71],
    ["TopMetal1", 2253.88, 235.71],
    ["TopMetal1", 2253.88, 385.71],
    ["TopMetal1", 2253.88, 535.71],
    ["TopMetal1", 2253.88, 685.71],
    ["TopMetal1", 2253.88, 835.71],
    ["TopMetal1", 2253.88, 985.71],
    ["TopMetal1", 2253.88, 1135.71],
    ["TopMetal1", 2253.88, 1285.71],
    ["TopMetal1", 2253.88, 1435.71],
    ["TopMetal1", 2253.88, 1585.71],
    ["TopMetal1", 2253.88, 1735.71],
    ["TopMetal1", 2253.88, 1885.71],
    ["TopMetal1", 2253.88, 2035.71],
    ["TopMetal1", 2329.48, 85.71],
    ["TopMetal1", 2329.48, 235.71],
    ["TopMetal1", 2329.48, 385.71],
    ["TopMetal1", 2329.48, 535.71],
    ["TopMetal1", 2329.48, 685.71],
    ["TopMetal1", 2329.48, 835.71],
    ["TopMetal1", 2329.48, 985.71],
    ["TopMetal1", 2329.48, 1135.71],
    ["TopMetal1", 2329.48, 1285.71],
    ["TopMetal1", 2329.48, 1435.71],
    ["TopMetal1", 2329.48, 1585.71],
    ["TopMetal1", 2329.48, 1735.71],
    ["TopMetal1", 2329.48, 1885.71],
    ["TopMetal1", 2329.48, 2035.71],
    ["TopMetal1", 2405.08, 85.71],
    ["TopMetal1", 2405.08, 235.71],
    ["TopMetal1", 2405.08, 385.71],
    ["TopMetal1", 2405.08, 535.71],
    ["TopMetal1", 2405.08, 685.71],
    ["TopMetal1", 2405.08, 835.71],
    ["TopMetal1", 2405.08, 985.71],
    ["TopMetal1", 2405.08, 1135.71],
    ["TopMetal1", 2405.08, 1285.71],
    ["TopMetal1", 2405.08, 1435.71],
    ["TopMetal1", 2405.08, 1585.71],
    ["TopMetal1", 2405.08, 1735.71],
    ["TopMetal1", 2405.08, 1885.71],
    ["TopMetal1", 2405.08, 2035.71],
    ["TopMetal1", 2480.68, 85.71],
    ["TopMetal1", 2480.68, 235.71],
    ["TopMetal1", 2480.68, 385.71],
    ["TopMetal1", 2480.68, 535.71],
    ["TopMetal1", 2480.68, 685.71],
    ["TopMetal1", 2480.68, 835.71],
    ["TopMetal1", 2480.68, 985.71],
    ["TopMetal1", 2480.68, 1135.71],
    ["TopMetal1", 2480.68, 1285.71],
    ["TopMetal1", 2480.68, 1435.71],
    ["TopMetal1", 2480.68, 1585.71],
    ["TopMetal1", 2480.68, 1735.71],
    ["TopMetal1", 2480.68, 1885.71],
    ["TopMetal1", 2480.68, 2035.71],
    ["TopMetal1", 2556.28, 85.71],
    ["TopMetal1", 2556.28, 235.71],
    ["TopMetal1", 2556.28, 385.71],
    ["TopMetal1", 2556.28, 535.71],
    ["TopMetal1", 2556.28, 685.71],
    ["TopMetal1", 2556.28, 835.71],
    ["TopMetal1", 2556.28, 985.71],
    ["TopMetal1", 2556.28, 1135.71],
    ["TopMetal1", 2556.28, 1285.71],
    ["TopMetal1", 2556.28, 1435.71],
    ["TopMetal1", 2556.28, 1585.71],
    ["TopMetal1", 2556.28, 1735.71],
    ["TopMetal1", 2556.28, 1885.71],
    ["TopMetal1", 2556.28, 2035.71],
    ["TopMetal1", 2631.88, 85.71],
    ["TopMetal1", 2631.88, 235.71],
    ["TopMetal1", 2631.88, 385.71],
    ["TopMetal1", 2631.88, 535.71],
    ["TopMetal1", 2631.88, 685.71],
    ["TopMetal1", 2631.88, 835.71],
    ["TopMetal1", 2631.88, 985.71],
    ["TopMetal1", 2631.88, 1135.71],
    ["TopMetal1", 2631.88, 1285.71],
    ["TopMetal1", 2631.88, 1435.71],
    ["TopMetal1", 2631.88, 1585.71],
    ["TopMetal1", 2631.88, 1735.71],
    ["TopMetal1", 2631.88, 1885.71],
    ["TopMetal1", 2631.88, 2035.71],
    ["TopMetal1", 2707.48, 85.71],
    ["TopMetal1", 2707.48, 235.71],
    ["TopMetal1", 2707.48, 385.71],
    ["TopMetal1", 2707.48, 535.71],
    ["TopMetal1", 2707.48, 685.71],
    ["TopMetal1", 2707.48, 835.71],
    ["TopMetal1", 2707.48, 985.71],
    ["TopMetal1", 2707.48, 1135.71],
    ["TopMetal1", 2707.48, 1285.71],
    ["TopMetal1", 2707.48, 1435.71],
    ["TopMetal1", 2707.48, 1585.71],
    ["TopMetal1", 2707.48, 1735.71],
    ["TopMetal1", 2707.48, 1885.71],
    ["TopMetal1", 2707.48, 2035.71],
    ["TopMetal1", 2783.08, 85.71],
    ["TopMetal1", 2783.08, 235.71],
    ["TopMetal1", 2783.08, 385.71],
    ["TopMetal1", 2783.08, 535.71],
    ["TopMetal1", 2783.08, 685.71],
    ["TopMetal1", 2783.08, 835.71],
    ["TopMetal1", 2783.08, 985.71],
    ["TopMetal1", 2783.08, 1135.71],
    ["TopMetal1", 2783.08, 1285.71],
    ["TopMetal1", 2783.08, 1435.71],
    ["TopMetal1", 2783.08, 1585.71],
    ["TopMetal1", 2783.08, 1735.71],
    ["TopMetal1", 2783.08, 1885.71],
    ["TopMetal1", 2783.08, 2035.71],
    ["TopMetal1", 2858.68, 85.71],
    ["TopMetal1", 2858.68, 235.71],
    ["TopMetal1", 2858.68, 385.71],
    ["TopMetal1", 2858.68, 535.71],
    ["TopMetal1", 2858.68, 685.71],
    ["TopMetal1", 2858.68, 835.71],
    ["TopMetal1", 2858.68, 985.71],
    ["TopMetal1", 2858.68, 1135.71],
    ["TopMetal1", 2858.68, 1285.71],
    ["TopMetal1", 2858.68, 1435.71],
    ["TopMetal1", 2858.68, 1585.71],
    ["TopMetal1", 2858.68, 1735.71],
    ["TopMetal1", 2858.68, 1885.71],
    ["TopMetal1", 2858.68, 2035.71],
]
sources.VSS = [
    ["TopMetal1", 23.68, 85.71],
    ["TopMetal1", 23.68, 235.71],
    ["TopMetal1", 23.68, 385.71],
    ["TopMetal1", 23.68, 535.71],
    ["TopMetal1", 23.68, 685.71],
    ["TopMetal1", 23.68, 835.71],
    ["TopMetal1", 23.68, 985.71],
    ["TopMetal1", 23.68, 1135.71],
    ["TopMetal1", 23.68, 1285.71],
    ["TopMetal1", 23.68, 1435.71],
    ["TopMetal1", 23.68, 1585.71],
    ["TopMetal1", 23.68, 1735.71],
    ["TopMetal1", 23.68, 1885.71],
    ["TopMetal1", 23.68, 2035.71],
    ["TopMetal1", 99.28, 85.71],
    ["TopMetal1", 99.28, 235.71],
    ["TopMetal1", 99.28, 385.71],
    ["TopMetal1", 99.28, 535.71],
    ["TopMetal1", 99.28, 685.71],
    ["TopMetal1", 99.28, 835.71],
    ["TopMetal1", 99.28, 985.71],
    ["TopMetal1", 99.28, 1135.71],
    ["TopMetal1", 99.28, 1285.71],
    ["TopMetal1", 99.28, 1435.71],
    ["TopMetal1", 99.28, 1585.71],
    ["TopMetal1", 99.28, 1735.71],
    ["TopMetal1", 99.28, 1885.71],
    ["TopMetal1", 99.28, 2035.71],
    ["TopMetal1", 174.88, 85.71],
    ["TopMetal1", 174.88, 235.71],
    ["TopMetal1", 174.88, 385.71],
    ["TopMetal1", 174.88, 535.71],
    ["TopMetal1", 174.88, 685.71],
    ["TopMetal1", 174.88, 835.71],
    ["TopMetal1", 174.88, 985.71],
    ["TopMetal1", 174.88, 1135.71],
    ["TopMetal1", 174.88, 1285.71],
    ["TopMetal1", 174.88, 1435.71],
    ["TopMetal1", 174.88, 1585.71],
    ["TopMetal1", 174.88, 1735.71],
    ["TopMetal1", 174.88, 1885.71],
    ["TopMetal1", 174.88, 2035.71],
    ["TopMetal1", 250.48, 85.71],
    ["TopMetal1", 250.48, 235.71],
    ["TopMetal1", 250.48, 385.71],
    ["TopMetal1", 250.48, 535.71],
    ["TopMetal1", 250.48, 685.71],
    ["TopMetal1", 250.48, 835.71],
    ["TopMetal1", 250.48, 985.71],
    ["TopMetal1", 250.48, 1135.71],
    ["TopMetal1", 250.48, 1285.71],
    ["TopMetal1", 250.48, 1435.71],
    ["TopMetal1", 250.48, 1585.71],
    ["TopMetal1", 250.48, 1735.71],
    ["TopMetal1", 250.48, 1885.71],
    ["TopMetal1", 250.48, 2035.71],
    ["TopMetal1", 326.08, 85.71],
    ["TopMetal1", 326.08, 235.71],
    ["TopMetal1", 326.08, 385.71],
    ["TopMetal1", 326.08, 535.71],
    ["TopMetal1", 326.08, 685.71],
    ["TopMetal1", 326.08, 835.71],
    ["TopMetal1", 326.08, 985.71],
    ["TopMetal1", 326.08, 1135.71],
    ["TopMetal1", 326.08, 1285.71],
    ["TopMetal1", 326.08, 1435.71],
    ["TopMetal1", 326.08, 1585.71],
    ["TopMetal1", 326.08, 1735.71],
    ["TopMetal1", 326.08, 1885.71],
    ["TopMetal1", 326.08, 2035.71],
    ["TopMetal1", 401.68, 85.71],
    ["TopMetal1", 401.68, 235.71],
    ["TopMetal1", 401.68, 385.71],
    ["TopMetal1", 401.68, 535.71],
    ["TopMetal1", 401.68, 685.71],
    ["TopMetal1", 401.68, 835.71],
    ["TopMetal1", 401.68, 985.71],
    ["TopMetal1", 401.68, 1135.71],
    ["TopMetal1", 401.68, 1285.71],
    ["TopMetal1", 401.68, 1435.71],
    ["TopMetal1", 401.68, 1585.71],
    ["TopMetal1", 401.68, 1735.71],
    ["TopMetal1", 401.68, 1885.71],
    ["TopMetal1", 401.68, 2035.71],
    ["TopMetal1", 477.28, 85.71],
    ["TopMetal1", 477.28, 235.71],
    ["TopMetal1", 477.28, 385.71],
    ["TopMetal1", 477.28, 535.71],
    ["TopMetal1", 477.28, 685.71],
    ["TopMetal1", 477.28, 835.71],
    ["TopMetal1", 477.28, 985.71],
    ["TopMetal1", 477.28, 1135.71],
    ["TopMetal1", 477.28, 1285.71],
    ["TopMetal1", 477.28, 1435.71],
    ["TopMetal1", 477.28, 1585.71],
    ["TopMetal1", 477.28, 1735.71],
    ["TopMetal1", 477.28, 1885.71],
    ["TopMetal1", 477.28, 2035.71],
    ["TopMetal1", 552.88, 85.71],
    ["TopMetal1", 552.88, 235.71],
    ["TopMetal1", 552.88, 385.71],
    ["TopMetal1", 552.88, 535.71],
    ["TopMetal1", 552.88, 685.71],
    ["TopMetal1", 552.88, 835.71],
    ["TopMetal1", 552.88, 985.71],
    ["TopMetal1", 552.88, 1135.71],
    ["TopMetal1", 552.88, 1285.71],
    ["TopMetal1", 552.88, 1435.71],
    ["TopMetal1", 552.88, 1585.71],
    ["TopMetal1", 552.88, 1735.71],
    ["TopMetal1", 552.88, 1885.71],
    ["TopMetal1", 552.88, 2035.71],
    ["TopMetal1", 628.48, 85.71],
    ["TopMetal1", 628.48, 235.71],
    ["TopMetal1", 628.48, 385.71],
    ["TopMetal1", 628.48, 535.71],
    ["TopMetal1", 628.48, 685.71],
    ["TopMetal1", 628.48, 835.71],
    ["TopMetal1", 628.48, 985.71],
    ["TopMetal1", 628.48, 1135.71],
    ["TopMetal1", 628.48, 1285.71],
    ["TopMetal1", 628.48, 1435.71],
    ["TopMetal1", 628.48, 1585.71],
    ["TopMetal1", 628.48, 1735.71],
    ["TopMetal1", 628.48, 1885.71],
    ["TopMetal1", 628.48, 2035.71],
    ["TopMetal1", 704.08, 85.71],
    ["TopMetal1", 704.08, 235.71],
    ["TopMetal1", 704.08, 385.71],
    ["TopMetal1", 704.08, 535.71],
    ["TopMetal1", 704.08, 685.71],
    ["TopMetal1", 704.08, 835.71],
    ["TopMetal1", 704.08, 985.71],
    ["TopMetal1", 704.08, 1135.71],
    ["TopMetal1", 704.08, 1285.71],
    ["TopMetal1", 704.08, 1435.71],
    ["TopMetal1", 704.08, 1585.71],
    ["TopMetal1", 704.08, 1735.71],
    ["TopMetal1", 704.08, 1885.71],
    ["TopMetal1", 704.08, 2035.71],
    ["TopMetal1", 779.68, 85.71],
    ["TopMetal1", 779.68, 235.71],
    ["TopMetal1", 779.68, 385.71],
    ["TopMetal1", 779.68, 535.71],
    ["TopMetal1", 779.68, 685.71],
    ["TopMetal1", 779.68, 835.71],
    ["TopMetal1", 779.68, 985.71],
    ["TopMetal1", 779.68, 1135.71],
    ["TopMetal1", 779.68, 1285.71],
    ["TopMetal1", 779.68, 1435.71],
    ["TopMetal1", 779.68, 1585.71],
    ["TopMetal1", 779.68, 1735.71],
    ["TopMetal1", 779.68, 1885.71],
    ["TopMetal1", 779.68, 2035.71],
    ["TopMetal1", 855.28, 85.71],
    ["TopMetal1", 855.28, 235.71],
    ["TopMetal1", 855.28, 385.71],
    ["TopMetal1", 855.28, 535.71],
    ["TopMetal1", 855.28, 685.71],
    ["TopMetal1", 855.28, 835.71],
    ["TopMetal1", 855.28, 985.71],
    ["TopMetal1", 855.28, 1135.71],
    ["TopMetal1", 855.28, 1285.71],
    ["TopMetal1", 855.28, 1435.71],
    ["TopMetal1", 855.28, 1585.71],
    ["TopMetal1", 855.28, 1735.71],
    ["TopMetal1", 855.28, 1885.71],
    ["TopMetal1", 855.28, 2035.71],
    ["TopMetal1", 930.88, 85.71],
    ["TopMetal1", 930.88, 235.71],
    ["TopMetal1", 930.88, 385.71],
    ["TopMetal1", 930.88, 535.71],
    ["TopMetal1", 930.88, 685.71],
    ["TopMetal1", 930.88, 835.71],
    ["TopMetal1", 930.88, 985.71],
    ["TopMetal1", 930.88, 1135.71],
    ["TopMetal1", 930.88, 1285.71],
    ["TopMetal1", 930.88, 1435.71],
    ["TopMetal1", 930.88, 1585.71],
    ["TopMetal1", 930.88, 1735.71],
    ["TopMetal1", 930.88, 1885.71],
    ["TopMetal1", 930.88, 2035.71],
    ["TopMetal1", 1006.48, 85.71],
    ["TopMetal1", 1006.48, 235.71],
    ["TopMetal1", 1006.48, 385.71],
    ["TopMetal1", 1006.48, 535.71],
    ["TopMetal1", 1006.48, 685.71],
    ["TopMetal1", 1006.48, 835.71],
    ["TopMetal1", 1006.48, 985.71],
    ["TopMetal1", 1006.48, 1135.71],
    ["TopMetal1", 1006.48, 1285.71],
    ["TopMetal1", 1006.48, 1435.71],
    ["TopMetal1", 1006.48, 1585.71],
    ["TopMetal1", 1006.48, 1735.71],
    ["TopMetal1", 1006.48, 1885.71],
    ["TopMetal1", 1006.48, 2035.71],
    ["TopMetal1", 1082.08, 85.71],
    ["TopMetal1", 1082.08, 235.71],
    ["TopMetal1", 1082.08, 385.71],
    ["TopMetal1", 1082.08, 535.71],
    ["TopMetal1", 1082.08, 685.71],
    ["TopMetal1", 1082.08, 835.71],
    ["TopMetal1", 1082.08, 985.71],
    ["TopMetal1", 1082.08, 1135.71],
    ["TopMetal1", 1082.08, 1285.71],
    ["TopMetal1", 1082.08, 1435.71],
    ["TopMetal1", 1082.08, 1585.71],
    ["TopMetal1", 1082.08, 1735.71],
    ["TopMetal1", 1082.08, 1885.71],
    ["TopMetal1", 1082.08, 2035.71],
    ["TopMetal1", 1157.68, 85.71],
    ["TopMetal1", 1157.68, 235.71],
    ["TopMetal1", 1157.68, 385.71],
    ["TopMetal1", 1157.68, 535.71],
    ["TopMetal1", 1157.68, 685.71],
    ["TopMetal1", 1157.68, 835.71],
    ["TopMetal1", 1157.68, 985.71],
    ["TopMetal1", 1157.68, 1135.71],
    ["TopMetal1", 1157.68, 1285.71],
    ["TopMetal1", 1157.68, 1435.71],
    ["TopMetal1", 1157.68, 1585.71],
    ["TopMetal1", 1157.68, 1735.71],
    ["TopMetal1", 1157.68, 1885.71],
    ["TopMetal1", 1157.68, 2035.71],
    ["TopMetal1", 1233.28, 85.71],
    ["TopMetal1", 1233.28, 235.71],
    ["TopMetal1", 1233.28, 385.71],
    ["TopMetal1", 1233.28, 535.71],
    ["TopMetal1", 1233.28, 685.71],
    ["TopMetal1", 1233.28, 835.71],
    ["TopMetal1", 1233.28, 985.71],
    ["TopMetal1", 1233.28, 1135.71],
    ["TopMetal1", 1233.28, 1285.71],
    ["TopMetal1", 1233.28, 1435.71],
    ["TopMetal1", 1233.28, 1585.71],
    ["TopMetal1", 1233.28, 1735.71],
    ["TopMetal1", 1233.28, 1885.71],
    ["TopMetal1", 1233.28, 2035.71],
    ["TopMetal1", 1308.88, 85.71],
    ["TopMetal1", 1308.88, 235.71],
    ["TopMetal1", 1308.88, 385.71],
    ["TopMetal1", 1308.88, 535.71],
    ["TopMetal1", 1308.88, 685.71],
    ["TopMetal1", 1308.88, 835.71],
    ["TopMetal1", 1308.88, 985.71],
    ["TopMetal1", 1308.88, 1135.71],
    ["TopMetal1", 1308.88, 1285.71],
    ["TopMetal1", 1308.88, 1435.71],
    ["TopMetal1", 1308.88, 1585.71],
    ["TopMetal1", 1308.88, 1735.71],
    ["TopMetal1", 1308.88, 1885.71],
    ["TopMetal1", 1308.88, 2035.71],
    ["TopMetal1", 1384.48, 85.71],
    ["TopMetal1", 1384.48, 235.71],
    ["TopMetal1", 1384.48, 385.71],
    ["TopMetal1", 1384.48, 535.71],
    ["TopMetal1", 1384.48, 685.71],
    ["TopMetal1", 1384.48, 835.71],
    ["TopMetal1", 1384.48, 985.71],
    ["TopMetal1", 1384.48, 1135.71],
    ["TopMetal1", 1384.48, 1285.71],
    ["TopMetal1", 1384.48, 1435.71],
    ["TopMetal1", 1384.48, 1585.71],
    ["TopMetal1", 1384.48, 1735.71],
    ["TopMetal1", 1384.48, 1885.71],
    ["TopMetal1", 1384.48, 2035.71],
    ["TopMetal1", 1460.08, 85.71],
    ["TopMetal1", 1460.08, 235.71],
    ["TopMetal1", 1460.08, 385.71],
    ["TopMetal1", 1460.08, 535.71],
    ["TopMetal1", 1460.08, 685.71],
    ["TopMetal1", 1460.08, 835.71],
    ["TopMetal1", 1460.08, 985.71],
    ["TopMetal1", 1460.08, 1135.71],
    ["TopMetal1", 1460.08, 1285.71],
    ["TopMetal1", 1460.08, 1435.71],
    ["TopMetal1", 1460.08, 1585.71],
    ["TopMetal1", 1460.08, 1735.71],
    ["TopMetal1", 1460.08, 1885.71],
    ["TopMetal1", 1460.08, 2035.71],
    ["TopMetal1", 1535.68, 85.71],
    ["TopMetal1", 1535.68, 235.71],
    ["TopMetal1", 1535.68, 385.71],
    ["TopMetal1", 1535.68, 535.71],
    ["TopMetal1", 1535.68, 685.71],
    ["TopMetal1", 1535.68, 835.71],
    ["TopMetal1", 1535.68, 985.71],
    ["TopMetal1", 1535.68, 1135.71],
    ["TopMetal1", 1535.68, 1285.71],
    ["TopMetal1", 1535.68, 1435.71],
    ["TopMetal1", 1535.68, 1585.71],
    ["TopMetal1", 1535.68, 1735.71],
    ["TopMetal1", 1535.68, 1885.71],
    ["TopMetal1", 1535.68, 2035.71],
    ["TopMetal1", 1611.28, 85.71],
    ["TopMetal1", 1611.28, 235.71],
    ["TopMetal1", 1611.28, 385.71],
    ["TopMetal1", 1611.28, 535.71],
    ["TopMetal1", 1611.28, 685.71],
    ["TopMetal1", 1611.28, 835.71],
    ["TopMetal1", 1611.28, 985.71],
    ["TopMetal1", 1611.28, 1135.71],
    ["TopMetal1", 1611.28, 1285.71],
    ["TopMetal1", 1611.28, 1435.71],
    ["TopMetal1", 1611.28, 1585.71],
    ["TopMetal1", 1611.28, 1735.71],
    ["TopMetal1", 1611.28, 1885.71],
    ["TopMetal1", 1611.28, 2035.71],
    ["TopMetal1", 1686.88, 85.71],
    ["TopMetal1", 1686.88, 235.71],
    ["TopMetal1", 1686.88, 385.71],
    ["TopMetal1", 1686.88, 535.71],
    ["TopMetal1", 1686.88, 685.71],
    ["TopMetal1", 1686.88, 835.71],
    ["TopMetal1", 1686.88, 985.71],
    ["TopMetal1", 1686.88, 1135.71],
    ["TopMetal1", 1686.88, 1285.71],
    ["TopMetal1", 1686.88, 1435.71],
    ["TopMetal1", 1686.88, 1585.71],
    ["TopMetal1", 1686.88, 1735.71],
    ["TopMetal1", 1686.88, 1885.71],
    ["TopMetal1", 1686.88, 2035.71],
    ["TopMetal1", 1762.48, 85.71],
    ["TopMetal1", 1762.48, 235.71],
    ["TopMetal1", 1762.48, 385.71],
    ["TopMetal1", 1762.48, 535.71],
    ["TopMetal1", 1762.48, 685.71],
    ["TopMetal1", 1762.48, 835.71],
    ["TopMetal1", 1762.48, 985.71],
    ["TopMetal1", 1762.48, 1135.71],
    ["TopMetal1", 1762.48, 1285.71],
    ["TopMetal1", 1762.48, 1435.71],
    ["TopMetal1", 1762.48, 1585.71],
    ["TopMetal1", 1762.48, 1735.71],
    ["TopMetal1", 1762.48, 1885.71],
    ["TopMetal1", 1762.48, 2035.71],
    ["TopMetal1", 1838.08, 85.71],
    ["TopMetal1", 1838.08, 235.71],
    ["TopMetal1", 1838.08, 385.71],
    ["TopMetal1", 1838.08, 535.71],
    ["TopMetal1", 1838.08, 685.71],
    ["TopMetal1", 1838.08, 835.71],
    ["TopMetal1", 1838.08, 985.71],
    ["TopMetal1", 1838.08, 1135.71],
    ["TopMetal1", 1838.08, 1285.71],
    ["TopMetal1", 1838.08, 1435.71],
    ["TopMetal1", 1838.08, 1585.71],
    ["TopMetal1", 1838.08, 1735.71],
    ["TopMetal1", 1838.08, 1885.71],
    ["TopMetal1", 1838.08, 2035.71],
    ["TopMetal1", 1913.68, 85.71],
    ["TopMetal1", 1913.68, 235.71],
    ["TopMetal1", 1913.68, 385.71],
    ["TopMetal1", 1913.68, 535.71],
    ["TopMetal1", 1913.68, 685.71],
    ["TopMetal1", 1913.68, 835.71],
    ["TopMetal1", 1913.68, 985.71],
    ["TopMetal1", 1913.68, 1135.71],
    ["TopMetal1", 1913.68, 1285.71],
    ["TopMetal1", 1913.68, 1435.71],
    ["TopMetal1", 1913.68, 1585.71],
    ["TopMetal1", 1913.68, 1735.71],
    ["TopMetal1", 1913.68, 1885.71],
    ["TopMetal1", 1913.68, 2035.71],
    ["TopMetal1", 1989.28, 85.71],
    ["TopMetal1", 1989.28, 235.71],
    ["TopMetal1", 1989.28, 385.71],
    ["TopMetal1", 1989.28, 535.71],
    ["TopMetal1", 1989.28, 685.71],
    ["TopMetal1", 1989.28, 835.71],
    ["TopMetal1", 1989.28, 985.71],
    ["TopMetal1", 1989.28, 1135.71],
    ["TopMetal1", 1989.28, 1285.71],
    ["TopMetal1", 1989.28, 1435.71],
    ["TopMetal1", 1989.28, 1585.71],
    ["TopMetal1", 1989.28, 1735.71],
    ["TopMetal1", 1989.28, 1885.71],
    ["TopMetal1", 1989.28, 2035.71],
    ["TopMetal1", 2064.88, 85.71],
    ["TopMetal1", 2064.88, 235.71],
    ["TopMetal1", 2064.88, 385.71],
    ["TopMetal1", 2064.88, 535.71],
    ["TopMetal1", 2064.88, 685.71],
    ["TopMetal1", 2064.88, 835.71],
    ["TopMetal1", 2064.88, 985.71],
    ["TopMetal1", 2064.88, 1135.71],
    ["TopMetal1", 2064.88, 1285.71],
    ["TopMetal1", 2064.88, 1435.71],
    ["TopMetal1", 2064.88, 1585.71],
    ["TopMetal1", 2064.88, 1735.71],
    ["TopMetal1", 2064.88, 1885.71],
    ["TopMetal1", 2064.88, 2035.71],
    ["TopMetal1", 2140.48, 85.71],
    ["TopMetal1", 2140.48, 235.71],
    ["TopMetal1", 2140.48, 385.71],
    ["TopMetal1", 2140.48, 535.71],
    ["TopMetal1", 2140.48, 685.71],
    ["TopMetal1", 2140.48, 835.71],
    ["TopMetal1", 2140.48, 985.71],
    ["TopMetal1", 2140.48, 1135.71],
    ["TopMetal1", 2140.48, 1285.71],
    ["TopMetal1", 2140.48, 1435.71],
    ["TopMetal1", 2140.48, 1585.71],
    ["TopMetal1", 2140.48, 1735.71],
    ["TopMetal1", 2140.48, 1885.71],
    ["TopMetal1", 2140.48, 2035.71],
    ["TopMetal1", 2216.08, 85.71],
    ["TopMetal1", 2216.08, 235.71],
    ["TopMetal1", 2216.08, 385.71],
    ["TopMetal1", 2216.08, 535.71],
    ["TopMetal1", 2216.08, 685.71],
    ["TopMetal1", 2216.08, 835.71],
    ["TopMetal1", 2216.08, 985.71],
    ["TopMetal1", 2216.08, 1135.71],
    ["TopMetal1", 2216.08, 1285.71],
    ["TopMetal1", 2216.08, 1435.71],
    ["TopMetal1", 2216.08, 1585.71],
    ["TopMetal1", 2216.08, 1735.71],
    ["TopMetal1", 2216.08, 1885.71],
    ["TopMetal1", 2216.08, 2035.71],
    ["TopMetal1", 2291.68, 85.71],
    ["TopMetal1", 2291.68, 235.71],
    ["TopMetal1", 2291.68, 385.71],
    ["TopMetal1", 2291.68, 535.71],
    ["TopMetal1", 2291.68, 685.71],
    ["TopMetal1", 2291.68, 835.71],
    ["TopMetal1", 2291.68, 985.71],
    ["TopMetal1", 2291.68, 1135.71],
    ["TopMetal1", 2291.68, 1285.71],
    ["TopMetal1", 2291.68, 1435.71],
    ["TopMetal1", 2291.68, 1585.71],
    ["TopMetal1", 2291.68, 1735.71],
    ["TopMetal1", 2291.68, 1885.71],
    ["TopMetal1", 2291.68, 2035.71],
    ["TopMetal1", 2367.28, 85.71],
    ["TopMetal1", 2367.28, 235.71],
    ["TopMetal1", 2367.28, 385.71],
    ["TopMetal1", 2367.28, 535.71],
    ["TopMetal1", 2367.28, 685.71],
    ["TopMetal1", 2367.28, 835.71],
    ["TopMetal1", 2367.28, 985.71],
    ["TopMetal1", 2367.28, 1135.71],
    ["TopMetal1", 2367.28, 1285.71],
    ["TopMetal1", 2367.28, 1435.71],
    ["TopMetal1", 2367.28, 1585.71],
    ["TopMetal1", 2367.28, 1735.71],
    ["TopMetal1", 2367.28, 1885.71],
    ["TopMetal1", 2367.28, 2035.71],
    ["TopMetal1", 2442.88, 85.71],
    ["TopMetal1", 2442.88, 235.71],
    ["TopMetal1", 2442.88, 385.71],
    ["TopMetal1", 2442.88, 535.71],
    ["TopMetal1", 2442.88, 685.71],
    ["TopMetal1", 2442.88, 835.71],
    ["TopMetal1", 2442.88, 985.71],
    ["TopMetal1", 2442.88, 1135.71],
    ["TopMetal1", 2442.88, 1285.71],
    ["TopMetal1", 2442.88, 1435.71],
    ["TopMetal1", 2442.88, 1585.71],
    ["TopMetal1", 2442.88, 1735.71],
    ["TopMetal1", 2442.88, 1885.71],
    ["TopMetal1", 2442.88, 2035.71],
    ["TopMetal1", 2518.48, 85.71],
    ["TopMetal1", 2518.48, 235.71],
    ["TopMetal1", 2518.48, 385.71],
    ["TopMetal1", 2518.48, 535.71],
    ["TopMetal1", 2518.48, 685.71],
    ["TopMetal1", 2518.48, 835.71],
    ["TopMetal1", 2518.48, 985.71],
    ["TopMetal1", 2518.48, 1135.71],
    ["TopMetal1", 2518.48, 1285.71],
    ["TopMetal1", 2518.48, 1435.71],
    ["TopMetal1", 2518.48, 1585.71],
    ["TopMetal1", 2518.48, 1735.71],
    ["TopMetal1", 2518.48, 1885.71],
    ["TopMetal1", 2518.48, 2035.71],
    ["TopMetal1", 2594.08, 85.71],
    ["TopMetal1", 2594.08, 235.71],
    ["TopMetal1", 2594.08, 385.71],
    ["TopMetal1", 2594.08, 535.71],
    ["TopMetal1", 2594.08, 685.71],
    ["TopMetal1", 2594.08, 835.71],
    ["TopMetal1", 2594.08, 985.71],
    ["TopMetal1", 2594.08, 1135.71],
    ["TopMetal1", 2594.08, 1285.71],
    ["TopMetal1", 2594.08, 1435.71],
    ["TopMetal1", 2594.08, 1585.71],
    ["TopMetal1", 2594.08, 1735.71],
    ["TopMetal1", 2594.08, 1885.71],
    ["TopMetal1", 2594.08, 2035.71],
    ["TopMetal1", 2669.68, 85.71],
    ["TopMetal1", 2669.68, 235.71],
    ["TopMetal1", 2669.68, 385.71],
    ["TopMetal1", 2669.68, 535.71],
    ["TopMetal1", 2669.68, 685.71],
    ["TopMetal1", 2669.68, 835.71],
    ["TopMetal1", 2669.68, 985.71],
    ["TopMetal1", 2669.68, 1135.71],
    ["TopMetal1", 2669.68, 1285.71],
    ["TopMetal1", 2669.68, 1435.71],
    ["TopMetal1", 2669.68, 1585.71],
    ["TopMetal1", 2669.68, 1735.71],
    ["TopMetal1", 2669.68, 1885.71],
    ["TopMetal1", 2669.68, 2035.71],
    ["TopMetal1", 2745.28, 85.71],
    ["TopMetal1", 2745.28, 235.71],
    ["TopMetal1", 2745.28, 385.71],
    ["TopMetal1", 2745.28, 535.71],
    ["TopMetal1", 2745.28, 685.71],
    ["TopMetal1", 2745.28, 835.71],
    ["TopMetal1", 2745.28, 985.71],
    ["TopMetal1", 2745.28, 1135.71],
    ["TopMetal1", 2745.28, 1285.71],
    ["TopMetal1", 2745.28, 1435.71],
    ["TopMetal1", 2745.28, 1585.71],
    ["TopMetal1", 2745.28, 1735.71],
    ["TopMetal1", 2745.28, 1885.71],
    ["TopMetal1", 2745.28, 2035.71],
    ["TopMetal1", 2820.88, 85.71],
    ["TopMetal1", 2820.88, 235.71],
    ["TopMetal1", 2820.88, 385.71],
    ["TopMetal1", 2820.88, 535.71],
    ["TopMetal1", 2820.88, 685.71],
    ["TopMetal1", 2820.88, 835.71],
    ["TopMetal1", 2820.88, 985.71],
    ["TopMetal1", 2820.88, 1135.71],
    ["TopMetal1", 2820.88, 1285.71],
    ["TopMetal1", 2820.88, 1435.71],
    ["TopMetal1", 2820.88, 1585.71],
    ["TopMetal1", 2820.88, 1735.71],
    ["TopMetal1", 2820.88, 1885.71],
    ["TopMetal1", 2820.88, 2035.71],
]
