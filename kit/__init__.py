from .streams import FormatError
