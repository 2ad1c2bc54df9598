# Spacing at short edges on M1 to M3 and M8 to M9, after the ASAP7 PDK Design Rule Manual,
# sections "M1-M3 Design Rules" and "M8-M9 Design Rules". The spacing each rule asks for depends on the
# lengths of the two edges that face each other, and the flow's deck drops a gap whenever the
# pair it measures touches an edge of the other class, so a tip facing the side of a long edge
# is never measured there. Here each class of edge is taken apart and measured against the
# classes the rule names.
#
#   klayout -b -r scripts/short_edge_gaps.drc -rd input=FILE.gds -rd report=OUT.lyrdb [-rd threads=N]
#
# Rules (edges of one layer, measured between facing edges, projection metric):
#   Mx.S.2  M1-M3: one edge <= 36 nm, the other > 36 nm      (tip to side)  25 nm
#   Mx.S.3  M1-M3: both edges >= 24 nm and <= 36 nm          (tip to tip)   27 nm
#   Mx.S.4  M1-M3: both edges < 24 nm                        (tip to tip)   31 nm
#   Mx.S.5  M1-M3: one edge >= 24 and <= 36 nm, one < 24 nm  (tip to tip)   31 nm
#   Mx.S.2  M8-M9: one edge < 80 nm, the other >= 80 nm      (tip to side)  43 nm
#   Mx.S.3  M8-M9: both edges < 80 nm                        (tip to tip)   46 nm

source($input)
report("Spacing at short edges", $report)
deep
threads(($threads || "4").to_i)

def short_edge_gaps(number, name)
  edges = input(number, 0).edges
  short = edges.with_length(0, 36.nm + 1.dbu)
  long = edges.with_length(36.nm + 1.dbu, nil)
  tiny = edges.with_length(0, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  short.separation(long, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing, one edge <= 36 nm and the other > 36 nm : 25nm")
  middle.space(27.nm, projection).output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing, both edges >= 24 nm and <= 36 nm : 27nm")
  tiny.space(31.nm, projection).output("#{name}.S.4",
    "#{name}.S.4 : Min. tip-to-tip spacing, both edges < 24 nm : 31nm")
  middle.separation(tiny, 31.nm, projection).output("#{name}.S.5",
    "#{name}.S.5 : Min. tip-to-tip spacing, one edge >= 24 nm and <= 36 nm, the other < 24 nm : 31nm")
end

def wide_metal_short_edge_gaps(number, name)
  edges = input(number, 0).edges
  short = edges.with_length(0, 80.nm)
  long = edges.with_length(80.nm, nil)
  short.separation(long, 43.nm, projection).output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing, one edge < 80 nm and the other >= 80 nm : 43nm")
  short.space(46.nm, projection).output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing, both edges < 80 nm : 46nm")
end

short_edge_gaps(19, "M1")
short_edge_gaps(20, "M2")
short_edge_gaps(30, "M3")
wide_metal_short_edge_gaps(80, "M8")
wide_metal_short_edge_gaps(90, "M9")
