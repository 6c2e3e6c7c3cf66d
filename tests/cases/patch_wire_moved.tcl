# an unchanged net beside the patch loses its wire, as if the edit had routed it again
odb::dbWire_destroy [[$block findNet _015501_] getWire]
