# -----------------------------------------------------------------------------
# changes.txt  Release 1.2 metal-only change on the 1.1 spare cells
# -----------------------------------------------------------------------------
#
# flow/eco_netlist.tcl applies this list to the delivered 1.1 database. A
# spare row names a spare cell that the change takes and the function that
# it takes over. A pin row moves one pin from the net that it must be on in
# 1.1 to another net, and stops on any other net. A net named eco_* is new.
# Every spare input that no row moves stays on its tie cell.
#
# Nets of 1.1 that are tapped, with the function that the read-back of
# their logic gives them in the 1.1 netlist
#   u_regs/_0361_            request data is not 0
#   u_regs/_0367_            request data is at most 204
#   u_regs/_0344_            no DELAY write in this cycle (inverted)
#   u_regs/_0372_            request data bit 4, inverted
#   u_regs/_0852_            STATUS write in this cycle
#   u_regs/_0399_            request address is STATUS (0x002)
#   u_regs/_0586_            request address is ID (0x000)
#   u_regs/_0532_            read value bit 4 of the other registers
#   u_regs/_0431_            read value bit 0 of the other registers
#   clknet_leaf_50__1292_    clk_div4 leaf, the only one with 7 sinks
#   net8812                  register port reset, 7 loads
#   net3292                  scan enable, 7 loads
#   _0009_                   u_regs/gain[8], chain 4 position 285

# =============================================================================
# Spare cells taken
# =============================================================================

# spare               kind       function
spare spare_12_sdfrbp_0   scan_flop  DELAY_CLAMPED flag, STATUS[4]
spare spare_12_nand2_0    nand2      DELAY data outside 1 to 204
spare spare_12_inv_0      inverter   DELAY write
spare spare_12_inv_1      inverter   request data bit 4
spare spare_12_nand2_1    nand2      no W1C of STATUS[4] (inverted clear)
spare spare_12_a22oi_0    and_or     next flag value, inverted
spare spare_12_nor2_0     nor2       next flag value (inverter, B stays tied low)
spare spare_05_mux2_0     mux2       STATUS read value bit 4
spare spare_05_nor2_0     nor2       ID read value bit 0, inverted
spare spare_05_inv_0      inverter   ID read value bit 0

# =============================================================================
# Pin changes
# =============================================================================

# Flag: next = set or (flag and not clear). Set and clear need different
# addresses, so they never meet.
#   instance             pin      from                    to                       reason
pin spare_12_nand2_0     A        spare_12_low_3          u_regs/_0361_            data not 0
pin spare_12_nand2_0     B        spare_12_low_3          u_regs/_0367_            data at most 204
pin spare_12_nand2_0     Y        -                       eco_delay_out_of_range   data outside 1 to 204
pin spare_12_inv_0       A        spare_12_low_0          u_regs/_0344_            no DELAY write
pin spare_12_inv_0       Y        -                       eco_delay_write          DELAY write
pin spare_12_inv_1       A        spare_12_low_3          u_regs/_0372_            data bit 4 inverted
pin spare_12_inv_1       Y        -                       eco_wdata_4              data bit 4
pin spare_12_nand2_1     A        spare_12_low_2          u_regs/_0852_            STATUS write
pin spare_12_nand2_1     B        spare_12_low_2          eco_wdata_4              data bit 4
pin spare_12_nand2_1     Y        -                       eco_flag_kept            no W1C of bit 4
pin spare_12_a22oi_0     A1       spare_12_low_1          eco_delay_write          set term
pin spare_12_a22oi_0     A2       spare_12_low_1          eco_delay_out_of_range   set term
pin spare_12_a22oi_0     B1       spare_12_low_1          eco_flag                 hold term
pin spare_12_a22oi_0     B2       spare_12_low_1          eco_flag_kept            hold term
pin spare_12_a22oi_0     Y        -                       eco_flag_next_n          next value inverted
pin spare_12_nor2_0      A        spare_12_low_2          eco_flag_next_n          inverter, B tied low
pin spare_12_nor2_0      Y        -                       eco_flag_next            next value

# Flag register on the register port's clock, reset and scan enable
pin spare_12_sdfrbp_0    D        spare_12_low_0          eco_flag_next            next value
pin spare_12_sdfrbp_0    CLK      spare_12_low_0          clknet_leaf_50__1292_    clk_div4 leaf with a free sink
pin spare_12_sdfrbp_0    RESET_B  spare_12_low_0          net8812                  rst_core_n of the register port
pin spare_12_sdfrbp_0    SCE      spare_12_low_0          net3292                  scan enable
pin spare_12_sdfrbp_0    Q        -                       eco_flag                 DELAY_CLAMPED

# Chain 4: the flag goes in between gain[8] and gain[11]
pin spare_12_sdfrbp_0    SCD      spare_12_low_0          _0009_                   scan data from gain[8]
pin u_regs/gain[11]$_DFFE_PP0P_ SCD _0009_                eco_flag                 scan data from the flag

# STATUS read: the other registers read 0 at bit 4 for STATUS, so the mux
# needs no further term.
pin spare_05_mux2_0      S        spare_05_low_2          u_regs/_0399_            STATUS address
pin spare_05_mux2_0      A0       spare_05_low_1          u_regs/_0532_            other registers
pin spare_05_mux2_0      A1       spare_05_low_2          eco_flag                 DELAY_CLAMPED
pin spare_05_mux2_0      X        -                       eco_read_value_4         read value bit 4
pin u_regs/_1393_        A1       u_regs/_0532_           eco_read_value_4         read value bit 4

# ID read: bit 0 of ID becomes 1
pin spare_05_nor2_0      A        spare_05_low_3          u_regs/_0431_            other registers
pin spare_05_nor2_0      B        spare_05_low_3          u_regs/_0586_            ID address
pin spare_05_nor2_0      Y        -                       eco_read_value_0_n       read value bit 0 inverted
pin spare_05_inv_0       A        spare_05_low_0          eco_read_value_0_n       read value bit 0 inverted
pin spare_05_inv_0       Y        -                       eco_read_value_0         read value bit 0
pin u_regs/_1299_        A1       u_regs/_0431_           eco_read_value_0         read value bit 0
