# signals allowed up to TopMetal1
s/^export MAX_ROUTING_LAYER = Metal5/export MAX_ROUTING_LAYER = TopMetal1/
