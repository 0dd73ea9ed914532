# -----------------------------------------------------------------------------
# changes.txt  Release 2.1 metal-only change on the 2.0 spare cells
# -----------------------------------------------------------------------------
#
# The metal-fix method applies this list to the final 2.0 database. A spare
# row names a spare cell that the change takes and the function that it
# takes over. A pin row moves one pin from the net that it must be on in 2.0
# to another net, and stops on any other net. A net named eco_* is new.
# Every spare input that no row moves stays on its tie cell.
#
# Nets of 2.0 that are tapped, with the function that the read-back of their
# logic gives them in the 2.0 netlist
#   u_regs/_0146_   next value of reg_rdata[0] (register read or coefficient read)
#   u_regs/_0386_   register read done, no write, request address is ID (0x000)
#
# The hold buffer hold12609 drives the D pin of u_regs/reg_rdata[0] and
# keeps its place, so the read data's hold margin keeps its delay cell.

# =============================================================================
# Spare cells taken
# =============================================================================

# spare               kind       function
spare spare_05_nor2_0     nor2       next reg_rdata[0], inverted
spare spare_05_inv_0      inverter   next reg_rdata[0]

# =============================================================================
# Pin changes
# =============================================================================

# ID read: bit 0 of ID becomes 1, so ID reads 0xD1F0_0201
#   instance             pin      from                    to                       reason
pin spare_05_nor2_0      A        spare_05_low_2          u_regs/_0146_            read value bit 0
pin spare_05_nor2_0      B        spare_05_low_3          u_regs/_0386_            ID read
pin spare_05_nor2_0      Y        -                       eco_read_data_0_n        next bit 0 inverted
pin spare_05_inv_0       A        spare_05_low_3          eco_read_data_0_n        next bit 0 inverted
pin spare_05_inv_0       Y        -                       eco_read_data_0          next bit 0
pin hold12609            A        u_regs/_0146_           eco_read_data_0          next bit 0
