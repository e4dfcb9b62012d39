[ord::get_db_block] setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer M8] getRoutingLevel]
