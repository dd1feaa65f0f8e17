# C1 patch on C0: one line a pin, as instance, pin, the net it leaves and the net it joins
# (- for none). Nets named c1_* are new. Spares are C0's, their inputs taken off the cluster's TIELO net.

# offer compare, bits 1 to 4, 6 to 9, 11, 12 and 14: the threshold bit's inverter into the compare
# takes the score bit, and the compare's score pins take the threshold bit from that inverter's input
rebuffer12129 A _019402_ net37907
_062077_ A1 net37907 _019402_
_062079_ A2 net37907 _019402_

rebuffer12130 A _019403_ net44581
_062077_ B2 net44581 _019403_
_062078_ A1 net44581 _019403_

rebuffer12131 A _019404_ net26891
_062078_ B1 net26891 _019404_
_062080_ B2 net26891 _019404_

rebuffer12132 A _019405_ _019254_
_062080_ A1 _019254_ _019405_
_062081_ C2 _019254_ _019405_

rebuffer12134 A _019407_ net37911
_062023_ A1 net37911 _019407_
_062082_ A1 net37911 _019407_

rebuffer12135 A _019408_ net42245
_062024_ B2 net42245 _019408_
_062082_ B1 net42245 _019408_

rebuffer12136 A _019409_ _019258_
_062024_ A1 _019258_ _019409_
_062083_ A1 _019258_ _019409_

rebuffer12137 A _019410_ net44187
_062083_ B1 net44187 _019410_
_062084_ B2 net44187 _019410_

rebuffer12140 A _019411_ net42246
_062085_ B1 net42246 _019411_
_062086_ B2 net42246 _019411_

rebuffer12141 A _019412_ _019262_
_062086_ A1 _019262_ _019412_
_062087_ B1 _019262_ _019412_

rebuffer12143 A _023951_ _019264_
_074909_ A1 _019264_ _023951_
_074911_ C2 _019264_ _023951_

# offer compare, bit 15: the score's sign inverter takes the threshold's sign, and the threshold's
# sign pins take the score's sign
_061712_ A net2611 _023952_
_074911_ A1 _023952_ net2611
_075960_ A2 _023952_ net2611

# offer-valid: the exchanged compare gives (threshold >= S/N) and the offer enable together in one
# AO32, so its result is inverted under the enable: enable and not (threshold >= S/N); the enable's
# inverse comes from its buffered copy (net15731)
spare_5_1_invx2_2 A spare_5_1_low net15731
spare_5_1_invx2_2 Y - c1_offer_enable_n
spare_5_1_nor2x1_1 A spare_5_1_low _034550_
spare_5_1_nor2x1_1 B spare_5_1_low c1_offer_enable_n
spare_5_1_nor2x1_1 Y - c1_offer_valid
u_score.off_valid$_DFF_P_ D _034550_ c1_offer_valid

# offer compare, bits 0, 5 and 13: the threshold pins sit on the flop output itself, so the score
# bit in that polarity comes from a spare inverter on the score's buffered net
_062079_ B2 _019250_ _019401_
spare_5_1_invx2_3 A spare_5_1_low _019250_
spare_5_1_invx2_3 Y - c1_score0_n
_062079_ B3 _010861_ c1_score0_n

_062023_ B2 _019255_ net12133
_062081_ B2 _019255_ net12133
_062081_ B3 _019255_ net12133
spare_5_1_invx2_1 A spare_5_1_low _019255_
spare_5_1_invx2_1 Y - c1_score5_n
_062023_ B1 net42788 c1_score5_n
_062081_ B1 _010866_ c1_score5_n

_062087_ C1 _019263_ _019413_
_074909_ B2 _019263_ _019413_
spare_5_1_invx2_0 A spare_5_1_low _019263_
spare_5_1_invx2_0 Y - c1_score13_n
_062087_ C2 _010874_ c1_score13_n
_074909_ B1 _010874_ c1_score13_n

# offer compare, bit 10: neither bit has the other polarity on a buffered net, so both come from
# spare inverters on the buffered nets
spare_4_1_invx2_1 A spare_4_1_low net35937
spare_4_1_invx2_1 Y - c1_threshold10
_062084_ A1 net46550 c1_threshold10
_062085_ A1 net46550 c1_threshold10
spare_5_0_invx2_1 A spare_5_0_low net46550
spare_5_0_invx2_1 Y - c1_score10_n
_062084_ A2 net35937 c1_score10_n
_062084_ A3 net35937 c1_score10_n
_062085_ A2 net35937 c1_score10_n
_062085_ A3 net35937 c1_score10_n

# reply value, bit 0: cleared on an ID read (net16760 is low exactly then), between the value's
# buffer and its loads
rebuffer33959 Y net33959 c1_value0_raw
spare_4_1_nand2x1_3 A spare_4_1_low c1_value0_raw
spare_4_1_nand2x1_3 B spare_4_1_low net16760
spare_4_1_nand2x1_3 Y - c1_value0_n
spare_4_1_invx2_3 A spare_4_1_low c1_value0_n
spare_4_1_invx2_3 Y - net33959

# reply value, bit 1: set on an ID read; the buffer and its loads carry the bit inverted
rebuffer17425 Y net17425 c1_value1_raw
spare_4_1_nand2x1_2 A spare_4_1_low c1_value1_raw
spare_4_1_nand2x1_2 B spare_4_1_low net16760
spare_4_1_nand2x1_2 Y - c1_value1
spare_4_1_invx2_2 A spare_4_1_low c1_value1
spare_4_1_invx2_2 Y - net17425
