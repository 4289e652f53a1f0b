# Late SRAM clock

# Swap the clock buffer of bank 3's SRAM for the kit's slowest delay cell in
# memory, so that the SRAM clock pin lands far behind its bank unit and both
# skew figures must fail. Nothing is written back to the database. The clock
# report sources this file when CLOCK_HOOK names it, and should then be given
# a BUILD folder of its own, so that the good report is kept.
set sram_clock [get_pins {u_accumulator.g_bank[3].u_bank_unit.u_bank_sram.u_ram/clk}]
set driver [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
set buffer [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
puts "late_sram_clock: [$buffer getName] from [[$buffer getMaster] getName] to HB4xp67_ASAP7_75t_SL"
$buffer swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_SL]
