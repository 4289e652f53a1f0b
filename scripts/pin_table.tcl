# Pin table of the integration notes

proc fail {message} {
  puts "pin_table: FAIL, $message"
  exit 1
}

# Take the database, the document and the run's name from the environment
foreach name {PIN_ODB PIN_DOC PIN_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(PIN_ODB)
set doc $::env(PIN_DOC)
set run $::env(PIN_RUN)
foreach file [list $odb $doc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Read the routed database
puts "pin_table: reading $odb"
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Fill a paragraph to lines of at most 78 characters
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [split [regsub -all {\s+} [string trim $text] " "] " "] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return $lines
}

proc thousands {value} {
  lassign [split $value .] whole fraction
  regsub -all {\d(?=(\d{3})+$)} $whole {&,} whole
  return [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
}

proc table_line {cells widths} {
  set padded {}
  foreach cell $cells width $widths {
    lappend padded [format "%-*s" $width $cell]
  }
  return [string trimright "   [join $padded {  }]"]
}

# Write a reStructuredText table with a caption
proc rst_table {caption header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule "   [join $rule {  }]"
  set lines [list ".. table:: $caption" "" $rule [table_line $header $widths] $rule]
  foreach row $rows {
    lappend lines [table_line $row $widths]
  }
  lappend lines $rule
  return $lines
}

# Find the edge, layer and centre of every signal pin
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes, expected 1"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    fail "port $name lies on no die edge"
  }
  set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set depth [expr {$edge in {west east} ? [$box getDX] : [$box getDY]}]
  set width [expr {$edge in {west east} ? [$box getDY] : [$box getDX]}]
  set layer [[$box getTechLayer] getName]
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set bit $index
  } else {
    set base $name
    set bit ""
  }
  dict set pins $name [dict create edge $edge along $along layer $layer direction $direction \
    base $base bit $bit depth $depth width $width]
}
puts "pin_table: [dict size $pins] signal pins"

# Group neighbouring bits of one bus into a row
proc flush_row {} {
  if {$::current eq {}} return
  dict with ::current {
    set label [expr {$bit eq "" ? $base : ($first == $bit ? "$base\[$bit\]" : "$base\[$first:$bit\]")}]
    set pitch ""
    if {$count > 1} {
      set pitch [um [expr {double($along - $start) / ($count - 1)}]]
    }
    lappend ::rows [list [string totitle $edge] $count "``$label``" $direction [join [lsort -unique $layers] {, }] \
      [um $start] [um $along] $pitch]
  }
  set ::current {}
}

set rows {}
set counts {}
foreach edge {south north west east} {
  set ordered {}
  dict for {name pin} $pins {
    if {[dict get $pin edge] eq $edge} {
      lappend ordered [list [dict get $pin along] $name]
    }
  }
  dict set counts $edge [llength $ordered]
  set current {}
  foreach item [lsort -integer -index 0 $ordered] {
    set pin [dict get $pins [lindex $item 1]]
    set joins 0
    if {$current ne {} && [dict get $pin bit] ne "" && [dict get $current bit] ne ""
        && [dict get $pin base] eq [dict get $current base]
        && [dict get $pin direction] eq [dict get $current direction]} {
      set step [expr {[dict get $pin bit] - [dict get $current bit]}]
      set joins [expr {$step == [dict get $current step] || ([dict get $current count] == 1 && abs($step) == 1)}]
    }
    if {$joins} {
      dict set current step $step
      dict set current bit [dict get $pin bit]
      dict set current along [dict get $pin along]
      dict lappend current layers [dict get $pin layer]
      dict incr current count
    } else {
      flush_row
      set current [dict create edge $edge base [dict get $pin base] bit [dict get $pin bit] \
        first [dict get $pin bit] step 0 direction [dict get $pin direction] layers [list [dict get $pin layer]] \
        start [dict get $pin along] along [dict get $pin along] count 1]
    }
  }
  flush_row
}

# Describe the pin shapes on each layer
set shapes {}
dict for {name pin} $pins {
  dict set shapes "[dict get $pin layer] [um [dict get $pin width]] [um [dict get $pin depth]]" 1
}
set shape_text {}
foreach key [lsort [dict keys $shapes]] {
  lassign $key layer width depth
  lappend shape_text "$width um ($layer)"
}
if {[llength $shape_text] > 1} {
  set shape_text [list [join [lrange $shape_text 0 end-1] {, }] "or [lindex $shape_text end]"]
}
set depths [lsort -unique [lmap key [dict keys $shapes] {lindex $key 2}]]

# Measure each lane's pin group along the south edge
set lane_text {}
foreach lane {rxa rxb} {
  set positions {}
  dict for {name pin} $pins {
    if {[regexp "^${lane}_(clk|frame|data\\\[\\d+\\\])\$" $name]} {
      lappend positions [dict get $pin along]
    }
  }
  if {[llength $positions] != 20} {
    fail "lane $lane has [llength $positions] clock, frame and data pins, expected 20"
  }
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  lappend lane_text "``${lane}_clk``, ``${lane}_frame`` and ``${lane}_data`` span [um [expr {$high - $low}]] um\
    (x = [um $low] to [um $high] um)"
}

# Check the pass-through pairs
# Each east pin must sit at the height and on the layer of its west pin, and
# the heights must ascend with the bit index of {ctrl, data}.
set largest 0
set previous ""
set parity_layers {0 {} 1 {}}
for {set bit 0} {$bit < 528} {incr bit} {
  set field [expr {$bit < 512 ? "data\[$bit\]" : "ctrl\[[expr {$bit - 512}]\]"}]
  foreach side {in out} edge {west east} {
    if {![dict exists $pins pt_${side}_$field]} {
      fail "pt_${side}_$field has no pin"
    }
    set $side [dict get $pins pt_${side}_$field]
    if {[dict get [set $side] edge] ne $edge} {
      fail "pt_${side}_$field is on the [dict get [set $side] edge] edge, expected $edge"
    }
  }
  if {[dict get $in layer] ne [dict get $out layer]} {
    fail "pt_in_$field is on [dict get $in layer] and pt_out_$field on [dict get $out layer]"
  }
  set difference [expr {abs([dict get $in along] - [dict get $out along])}]
  set largest [expr {max($largest, $difference)}]
  if {$difference != 0} {
    fail "pt_out_$field is [um $difference] um off the height of pt_in_$field"
  }
  if {$previous ne "" && [dict get $in along] <= $previous} {
    fail "pt_in_$field is not above the bit below it"
  }
  if {$bit == 0} {
    set bottom [dict get $in along]
  }
  dict set parity_layers [expr {$bit % 2}] [dict get $in layer] 1
  set previous [dict get $in along]
}
set passthrough_text [wrap "The 528 east pins lie at the heights of their west pins on the same layers\
  (largest difference [um $largest] um), and the heights ascend from ``pt_in_data\[0\]`` at\
  y = [um $bottom] um to ``pt_in_ctrl\[15\]`` at y = [um $previous] um. Even bits are on\
  [join [dict keys [dict get $parity_layers 0]] { and }] and odd bits on\
  [join [dict keys [dict get $parity_layers 1]] { and }]."]
puts "pin_table: pass-through pins paired, largest height difference [um $largest] um"

# Collect the supply straps
set supply_rows {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net port"
  }
  set centres {}
  set layers {}
  set widths {}
  set bottoms {}
  set tops {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend layers [[$box getTechLayer] getName]
      lappend widths [um [$box getDX]]
      lappend bottoms [$box yMin]
      lappend tops [$box yMax]
    }
  }
  if {[llength $centres] == 0} {
    fail "$net has no pin shape"
  }
  set centres [lsort -integer $centres]
  set count [llength $centres]
  set pitch ""
  if {$count > 1} {
    set pitch [um [expr {double([lindex $centres end] - [lindex $centres 0]) / ($count - 1)}]]
  }
  lappend supply_rows [list $net [join [lsort -unique $layers] {, }] $count [join [lsort -unique $widths] {, }] \
    [um [lindex $centres 0]] [um [lindex $centres end]] $pitch \
    "[um [tcl::mathfunc::min {*}$bottoms]] to [um [tcl::mathfunc::max {*}$tops]]"]
}
puts "pin_table: supply straps [join [lmap row $supply_rows {format "%s %s x %s" [lindex $row 0] [lindex $row 2] [lindex $row 1]}] {, }]"

# Compose the generated regions
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set digest [lindex [exec sha256sum $odb] 0]
set region(outline) [list \
  {*}[wrap "The tables marked as generated are written by ``scripts/pin_table.tcl`` (``make pin-table``)\
    from ``[file tail $odb]`` of $run (SHA-256 [string range $digest 0 15]). Regenerate them with the\
    script rather than edit them."] \
  "" \
  {*}[rst_table "Outline, $run (generated)" {Figure Value} [list \
    [list "die, width x height" "[um [$die dx]] x [um [$die dy]] um"] \
    [list "die area" "[thousands [format %.1f [expr {$die_width * $die_height}]]] um2"] \
    [list "aspect" "[format %.3f [expr {$die_height / $die_width}]] tall to 1 wide"] \
    [list "core box" "([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]]) um"] \
    [list "signal pins" [join [lmap edge {south north west east} {format "%d %s" [dict get $counts $edge] $edge}] {, }]] \
    ]]]
set region(pins) [list \
  {*}[rst_table "Signal pins, $run (generated)" \
    {Edge Pins Ports Dir Layer {From (um)} {To (um)} {Mean pitch (um)}} $rows] \
  "" \
  {*}[wrap "Each signal pin is a rectangle [join $depths { or }] um deep from the die edge and\
    [join $shape_text { }] wide. [join $lane_text {, and }]."]]
set region(passthrough) $passthrough_text
set region(supply) [rst_table "Supply pins, $run (generated)" \
  {Net Layer Straps {Width (um)} {First x (um)} {Last x (um)} {Mean pitch (um)} {y (um)}} $supply_rows]

# Replace each region of the document
set handle [open $doc r]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set output {}
set inside ""
set seen {}
foreach line $lines {
  if {[regexp {^\.\. begin generated (\S+)$} $line -> name]} {
    if {$inside ne "" || ![info exists region($name)] || $name in $seen} {
      fail "unexpected region start '$line' in $doc"
    }
    set inside $name
    lappend seen $name
    lappend output $line "" {*}$region($name) ""
  } elseif {[regexp {^\.\. end generated (\S+)$} $line -> name]} {
    if {$name ne $inside} {
      fail "region end '$line' does not close '$inside' in $doc"
    }
    set inside ""
    lappend output $line
  } elseif {$inside eq ""} {
    lappend output $line
  }
}
if {$inside ne ""} {
  fail "region $inside is not closed in $doc"
}
foreach name [array names region] {
  if {$name ni $seen} {
    fail "$doc has no region $name"
  }
}
set handle [open $doc w]
puts $handle [join $output "\n"]
close $handle
puts "pin_table: wrote [llength $seen] regions of $doc from $run"
